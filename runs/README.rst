Runs
====

One row per run that reached a stage worth recording. WNS and TNS are setup
slack at the slow corner (slow_1p08V_125C, func mode) with 5% OCV and 0.26 ns
uncertainty; hold is the worst hold slack over the slow and fast corners.
Placed figures use placement parasitics and ideal clocks; later stages use
the propagated clock tree. Cell counts leave out fill, decap and tap cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - TAPS
     - Stage reached
     - Cells
     - Std-cell area (um2)
     - Utilization
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Record
   * - 1
     - 7e30fbe
     - 4
     - detailed placement
     - 35,354
     - 585,939
     - 57%
     - +0.909
     - 0
     - not run
     - not run
     - not run
     - :doc:`001_first_placement`
   * - 2p
     - 6eedc6f
     - 3
     - detailed placement
     - 32,514
     - 538,440
     - 57%
     - +0.985
     - 0
     - not run
     - not run
     - not run
     - :doc:`001_first_placement`
   * - 2
     - 63ea5ca
     - 3
     - sign-off (FAIL: drc)
     - 36,842
     - 587,775
     - 59.3%
     - +1.548
     - 0
     - +0.091
     - none
     - 235 (M5.b)
     - :doc:`002_first_signoff`
   * - 3
     - ad0b3ce
     - 3
     - sign-off (PASS)
     - 36,572
     - 583,792
     - 59.1%
     - +1.423
     - 0
     - +0.108
     - none
     - 0
     - :doc:`003_signoff_pass`
   * - 4
     - 63a8b3d
     - 3
     - sign-off (PASS)
     - 36,572
     - 583,792
     - 59.1%
     - +1.423
     - 0
     - +0.108
     - none
     - 0
     - :doc:`004_final_signoff`
   * - 5
     - 46c22b5
     - 3
     - sign-off (PASS)
     - 36,842
     - 585,414
     - 59.2%
     - +1.436
     - 0
     - +0.105
     - none
     - 0
     - :doc:`004_final_signoff`
   * - 10
     - 8d0733c
     - 3
     - sign-off (PASS)
     - 34,522
     - 563,645
     - 57.9%
     - +1.456
     - 0
     - +0.103
     - none
     - 0
     - :doc:`010_closure`
   * - 11
     - aa0c500
     - 3
     - sign-off (PASS)
     - 34,516
     - 564,088
     - 57.9%
     - +1.462
     - 0
     - +0.105
     - none
     - 0
     - :doc:`011_clock_port`
   * - 12
     - d4b9308
     - 3
     - release sign-off (PASS)
     - 34,516
     - 564,088
     - 57.9%
     - +1.462
     - 0
     - +0.105
     - none
     - 0
     - :doc:`012_release`
   * - 16
     - 7b70d0f
     - 3
     - sign-off of release 1.0 (PASS)
     - 34,516
     - 564,088
     - 57.9%
     - +1.462
     - 0
     - +0.105
     - none
     - 0
     - :doc:`016_record`
   * - 16, ECO
     - 7b70d0f
     - 3
     - sign-off of release 1.1 (OPEN: equiv)
     - 34,697
     - 566,889
     - 58.1%
     - +1.462
     - 0
     - +0.108
     - none
     - 0
     - :doc:`016_record`
   * - 17
     - 084f182
     - 3
     - release sign-off of release 1.0 (PASS)
     - 34,516
     - 564,088
     - 57.9%
     - +1.462
     - 0
     - +0.105
     - none
     - 0
     - :doc:`017_release_1_1`
   * - 17, ECO
     - 084f182
     - 3
     - release sign-off of release 1.1 (FAIL: equiv, open)
     - 34,697
     - 566,904
     - 58.1%
     - +1.462
     - 0
     - +0.108
     - none
     - 0
     - :doc:`017_release_1_1`
   * - 18
     - 545d4fe
     - 3
     - first sign-off of the 140 MHz grade (FAIL: record, no row yet)
     - 35,231
     - 569,140
     - 58.2%
     - +0.374
     - 0
     - +0.085
     - none
     - 0
     - :doc:`018_grade_first`
   * - 19
     - a8dd5f1
     - 3
     - sign-off of the grade with ``--record`` (PASS), own scripts
     - 35,231
     - 569,140
     - 58.2%
     - +0.374
     - 0
     - +0.085
     - none
     - 0
     - :doc:`019_grade_record`
   * - 20
     - 97e562a
     - 3
     - release sign-off of release 1.0 (PASS)
     - 34,516
     - 564,088
     - 57.9%
     - +1.462
     - 0
     - +0.105
     - none
     - 0
     - :doc:`020_release_1_2`
   * - 20, ECO
     - 97e562a
     - 3
     - release sign-off of release 1.1 (FAIL: equiv, open)
     - 34,697
     - 566,904
     - 58.1%
     - +1.462
     - 0
     - +0.108
     - none
     - 0
     - :doc:`020_release_1_2`
   * - 20, grade
     - 97e562a
     - 3
     - release sign-off of release 1.2 (PASS)
     - 35,231
     - 569,140
     - 58.2%
     - +0.374
     - 0
     - +0.085
     - none
     - 0
     - :doc:`020_release_1_2`
   * - 21
     - dd044df
     - 3
     - first layout and sign-off of release 1.3 (FAIL: no record row), own scripts
     - 35,841
     - 580,880
     - 58.9%
     - +0.390
     - 0
     - +0.104
     - none
     - 0
     - :doc:`021_spare_first`
   * - 22
     - ae8bdc7
     - 3
     - sign-off of release 1.3 with ``--record`` (PASS)
     - 35,841
     - 580,880
     - 58.9%
     - +0.390
     - 0
     - +0.104
     - none
     - 0
     - :doc:`022_spare_record`
   * - 23
     - b1f635b
     - 3
     - release sign-off of release 1.0 (PASS)
     - 34,516
     - 564,088
     - 57.9%
     - +1.462
     - 0
     - +0.105
     - none
     - 0
     - :doc:`023_release_1_3`
   * - 23, ECO
     - b1f635b
     - 3
     - release sign-off of release 1.1 (FAIL: equiv, open)
     - 34,697
     - 566,904
     - 58.1%
     - +1.462
     - 0
     - +0.108
     - none
     - 0
     - :doc:`023_release_1_3`
   * - 23, grade
     - b1f635b
     - 3
     - release sign-off of release 1.2 (PASS)
     - 35,231
     - 569,140
     - 58.2%
     - +0.374
     - 0
     - +0.085
     - none
     - 0
     - :doc:`023_release_1_3`
   * - 23, spare
     - b1f635b
     - 3
     - release sign-off of release 1.3 (PASS)
     - 35,841
     - 580,880
     - 58.9%
     - +0.390
     - 0
     - +0.104
     - none
     - 0
     - :doc:`023_release_1_3`
   * - 24
     - 53066b8
     - 3
     - sign-off of release 1.4 (FAIL: equiv, open; record)
     - 35,841
     - 580,882
     - 58.9%
     - +0.391
     - 0
     - +0.102
     - none
     - 0
     - :doc:`024_metal_first`
   * - 25
     - 27fb1d9
     - 3
     - sign-off of release 1.4 with ``--record`` (OPEN: equiv)
     - 35,841
     - 580,882
     - 58.9%
     - +0.390
     - 0
     - +0.102
     - none
     - 0
     - :doc:`025_metal_record`
   * - 26
     - e89026b
     - 3
     - release sign-off of release 1.0 (PASS)
     - 34,516
     - 564,088
     - 57.9%
     - +1.462
     - 0
     - +0.105
     - none
     - 0
     - :doc:`026_release_1_4`
   * - 26, ECO
     - e89026b
     - 3
     - release sign-off of release 1.1 (FAIL: equiv, open)
     - 34,697
     - 566,904
     - 58.1%
     - +1.462
     - 0
     - +0.108
     - none
     - 0
     - :doc:`026_release_1_4`
   * - 26, grade
     - e89026b
     - 3
     - release sign-off of release 1.2 (PASS)
     - 35,231
     - 569,140
     - 58.2%
     - +0.374
     - 0
     - +0.085
     - none
     - 0
     - :doc:`026_release_1_4`
   * - 26, spare
     - e89026b
     - 3
     - release sign-off of release 1.3 (PASS)
     - 35,841
     - 580,880
     - 58.9%
     - +0.390
     - 0
     - +0.104
     - none
     - 0
     - :doc:`026_release_1_4`
   * - 26, metal
     - e89026b
     - 3
     - release sign-off of release 1.4 (FAIL: equiv, open)
     - 35,841
     - 580,882
     - 58.9%
     - +0.390
     - 0
     - +0.102
     - none
     - 0
     - :doc:`026_release_1_4`
   * - 27
     - b00c8d6
     - 3
     - first layout and sign-off of release 1.5 (FAIL: no record row), own scripts, breakdown
     - 36,071
     - 584,553
     - 59.1%
     - +0.262
     - 0
     - +0.091
     - 6 tracks after global route
     - 0
     - :doc:`027_power_breakdown`, :doc:`028_power_record`
   * - 28
     - b00c8d6
     - 3
     - sign-off of release 1.5 with ``--record`` (PASS)
     - 36,071
     - 584,553
     - 59.1%
     - +0.262
     - 0
     - +0.091
     - 6 tracks after global route
     - 0
     - :doc:`028_power_record`
   * - 29
     - d4d3f1c
     - 3
     - release sign-off of all six releases: 1.5 PASS, 1.0, 1.2 and 1.3 PASS, 1.1 and 1.4 FAIL on equiv (open)
     - 36,071
     - 584,553
     - 59.1%
     - +0.262
     - 0
     - +0.091
     - 6 tracks after global route
     - 0
     - :doc:`029_release_1_5`
   * - 30
     - 633a7d5
     - 3
     - first sign-off of release 1.6: FAIL on ir (the old outline's feed points) and record (no row yet)
     - 36,190
     - 587,795
     - 59.1%
     - +0.212
     - 0
     - +0.109
     - not kept
     - 0
     - :doc:`030_single_port_first`
   * - 31
     - 633a7d5
     - 3
     - sign-off of release 1.6 with ``--record``, the wide clock gates moved up the tree (PASS)
     - 36,129
     - 589,477
     - 59.2%
     - +0.229
     - 0
     - +0.104
     - 2 tracks after global route
     - 0
     - :doc:`031_single_port_record`
   * - 32
     - 42452b5
     - 3
     - release sign-off of all seven releases: 1.6 PASS, 1.0, 1.2, 1.3 and 1.5 PASS, 1.1 and 1.4 FAIL on equiv (open)
     - 36,129
     - 589,477
     - 59.2%
     - +0.229
     - 0
     - +0.104
     - 2 tracks after global route
     - 0
     - :doc:`032_release_1_6`
   * - 33
     - 8079783
     - 3
     - first sign-off of release 1.7: FAIL on record alone (no row yet); releases 1.0 to 1.6 rebuilt byte for byte
     - 37,546
     - 602,667
     - 60.1%
     - +0.267
     - 0
     - +0.111
     - not kept
     - 0
     - :doc:`033_mbist_first`
   * - 34
     - 8079783
     - 3
     - sign-off of release 1.7 with ``--record`` (PASS)
     - 37,546
     - 602,667
     - 60.1%
     - +0.267
     - 0
     - +0.111
     - not kept
     - 0
     - :doc:`034_mbist_record`
   * - 35
     - feabc62
     - 3
     - release sign-off of all eight releases: 1.7 PASS, 1.0, 1.2, 1.3, 1.5 and 1.6 PASS, 1.1 and 1.4 FAIL on equiv (open)
     - 37,546
     - 602,667
     - 60.1%
     - +0.267
     - 0
     - +0.111
     - not kept
     - 0
     - :doc:`035_release_1_7`
   * - 36
     - 308ea40
     - 3
     - release 1.8's first metal change on release 1.7's layout, sign-off stopped after timing: FAIL on setup (the crossing bound) and fanout
     - 37,546
     - 602,667
     - 60.1%
     - -0.028
     - -0.028
     - passed
     - not kept
     - 0
     - :doc:`036_retention_first`
   * - 37
     - e2a88d2
     - 3
     - release 1.8 with the resume decode beside its drivers, sign-off's slack and electrical checks alone: PASS
     - 37,546
     - 602,667
     - 60.1%
     - +0.258
     - 0
     - +0.111
     - not kept
     - not run
     - :doc:`036_retention_first`
   * - 38
     - 52cb01d
     - 3
     - release 1.8 sign-off with ``--record`` (PASS), own scripts, and power and drop during a self-test
     - 37,546
     - 602,667
     - 60.1%
     - +0.258
     - 0
     - +0.111
     - not kept
     - 0
     - :doc:`038_retention_record`
   * - 39
     - b41eac6
     - 3
     - first release run of release 1.8, stopped: release 1.8's sources were not built (1.0, 1.2, 1.3 and 1.7 PASS; 1.1 and 1.4 FAIL on equiv, open)
     - 37,546
     - 602,667
     - 60.1%
     - not run
     - not run
     - not run
     - not kept
     - not run
     - :doc:`039_release_1_8_stopped`
   * - 40
     - 3dc94ef
     - 3
     - release sign-off of all nine releases: 1.8 PASS, 1.0, 1.2, 1.3, 1.5, 1.6 and 1.7 PASS, 1.1 and 1.4 FAIL on equiv (open)
     - 37,546
     - 602,667
     - 60.1%
     - +0.258
     - 0
     - +0.111
     - not kept
     - 0
     - :doc:`040_release_1_8`
   * - 41
     - 4e2c4e3
     - 3
     - release 1.9's layouts: the reset timed into the SRAMs (39 pins up to 2.31 ns late through clear arcs), A_MEN gated, the tables clocked 0.8 ns early
     - not kept
     - 607,110
     - 60.4%
     - +0.180
     - 0
     - +0.086
     - not kept
     - not run
     - :doc:`041_reset_record`
   * - 42
     - c3f329a
     - 3
     - release 1.9 sign-off with ``--record``: FAIL on the power goal (42.571 mW), every other check PASS
     - not kept
     - 607,110
     - 60.4%
     - +0.246
     - 0
     - +0.098
     - not kept
     - 0
     - :doc:`041_reset_record`
   * - 43
     - c3f329a
     - 3
     - five trials of the clock tree's settings, sign-off's power check alone
     - not kept
     - not kept
     - not kept
     - +0.160 to +0.324
     - 0
     - not run
     - not kept
     - not run
     - :doc:`041_reset_record`
   * - 44
     - c3f329a with the tree's load ratio
     - 3
     - release 1.9 sign-off with ``--record`` (PASS) and its own scripts
     - 37,532
     - 602,770
     - 60.1%
     - +0.245
     - 0
     - +0.107
     - not kept
     - 0
     - :doc:`041_reset_record`
   * - 45
     - 02d4cda
     - 3
     - release run of the seven releases with a layout of their own: 1.9 PASS, 1.0, 1.3, 1.6 and 1.7 PASS, 1.2 and 1.5 FAIL on frozen alone (start no longer built)
     - 37,532
     - 602,770
     - 60.1%
     - +0.245
     - 0
     - +0.107
     - not kept
     - 0
     - :doc:`045_release_1_9`
   * - 46
     - 5b3d65a
     - 3
     - releases 1.2 and 1.5 signed off again with ``--release`` on run 45's layouts, their frozen start corrected: PASS
     - not kept
     - not kept
     - not kept
     - not kept
     - 0
     - not kept
     - not kept
     - 0
     - :doc:`045_release_1_9`

Runs 18, 19 and 20 (grade) are the 140 MHz grade's (release 1.2), timed with core_clk at
7.143 ns. The grade met every target at its first attempt (record 018).
Runs 21 and 22 are release 1.3's, at the same period, and its layout also met
every target at the first attempt (record 021). Cells include the 814 spare
and revision cells. Run 24 is release 1.4's, release 1.3's layout changed in
metal, with the same cells. Its first route closed every target (record
024), and run 25 moved the read-back to win back the shift mode's slack
(record 025). Runs 27 and 28 are release 1.5's, a new layout of release
1.4's function with its power recovered. Record 027 breaks down release
1.4's power before any change. Runs 30 and 31 are release 1.6's, release 1.5's function on
single-port delay banks in a smaller outline. Run 30's layout differs from
run 31's only in the two clock gates that run 31 moves up the tree. Runs 36
to 38 are release 1.8's, release 1.7's layout changed in metal with the same
cells. Run 36's first layout missed the crossing bound and the fanout limit
where it tapped release 1.7's nets, and the layout of runs 37 and 38 closes
both (record 036). Runs 41 to 44 are release 1.9's, synthesized and laid out
again in release 1.7's slot: the reset timed into the SRAMs, the power goal
missed by run 42 and met by run 44 with the clock tree's slew aim raised
(record 041). Run 45 is release 1.9's release run and run 46 the sign-offs of
releases 1.2 and 1.5 again after their frozen start was corrected (record
045).

Records 006 to 009 are checks without a layout of their own: register pairing
inside the FFT (:doc:`006_fft_pairing`), the crossing premises and the
excepted endpoints (:doc:`007_crossing_premises`), the bench at TAPS = 4 and 6
(:doc:`008_taps_range`), and the read-back of the hand-off views
(:doc:`009_views_readback`). Record 013 is another such check, on the layout
of runs 11 and 12: the reset pins of the timing views and their read-back
(:doc:`013_views_resets`). Record 014 covers the bench
at other axi_clk ratios (:doc:`014_clock_ratios`), and record 015 the first
rounds of the ECO of release 1.1 on run 11's layout, before its first full
sign-off (:doc:`015_eco_development`).
