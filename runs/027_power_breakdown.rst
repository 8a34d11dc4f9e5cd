Record 027: release 1.4's power broken down, and the changes of release 1.5 predicted
====================================================================================

Release 1.5 must draw at most 42.5 mW on the workload at the typical corner,
against release 1.4's 47.24 mW over the same 352,960.631 ns. That is 16,675 nJ
over the run, of which about 1,670 nJ must go. This record splits release
1.4's power from its sign-off power run of the release run (run 26, on the
layout whose DEF has sum c47f3c3f) with ``tests/power/breakdown.py``, counts
the workload's cycles and macro accesses with ``tests/power/activity_monitor.sv``
on release 1.4's sources, and predicts each change from those figures. The
scripts read release 1.4's files alone. The two bank predictions were
computed from them before any layout of release 1.5 was measured. The
estimates for the register enables, the clock tree and the downsizing rest on
the same figures, but were written down while the first trials ran (record
028), and the record was committed after them.

By group and unit
-----------------

.. code-block:: text

   group          internal mW  switching mW  leakage mW  total mW  energy nJ
   clock network        4.094         4.129       0.000     8.224     2902.8
   sequential          19.002         2.502       0.003    21.507     7591.2
   combinational        2.840         5.264       0.044     8.149     2876.2
   macros               9.355         0.009       0.001     9.364     3305.3
   total               35.291        11.904       0.049    47.244    16675.4

.. list-table:: Release 1.4 by unit (combinational cells take the unit of the endpoints that their output reaches first)
   :header-rows: 1

   * - Unit
     - Registers (mW)
     - Combinational (mW)
     - Macros (mW)
     - Total (mW)
   * - u_fraction
     - 2.187
     - 2.279
     - 5.192
     - 9.657
   * - u_fft
     - 6.453
     - 2.059
     -
     - 8.512
   * - clock tree (buffers and gates)
     -
     -
     -
     - 8.224
   * - u_delay
     - 1.601
     - 0.215
     - 4.173
     - 5.988
   * - u_pfb
     - 4.014
     - 1.362
     -
     - 5.375
   * - u_frame_bus
     - 3.793
     - 0.466
     -
     - 4.259
   * - u_model
     - 2.278
     - 0.857
     -
     - 3.135
   * - u_rotator
     - 0.467
     - 0.659
     -
     - 1.125
   * - u_regs with the bridge and resets
     - 0.255
     - 0.142
     -
     - 0.397
   * - u_output
     - 0.289
     - 0.034
     -
     - 0.324
   * - u_input
     - 0.165
     - 0.031
     -
     - 0.196

1,641 of 4,406 registers have no clock gate and draw 13.43 mW, against 8.08
mW for the gated ones. The largest groups are the frame bus stages (3.79 mW,
not to be gated), the fraction unit's phasor, sample and product registers
(2.19 mW), the FFT's stage registers (4.46 mW), the delay buffer's stages
(1.60 mW) and the model's count and outputs (0.79 mW).

Time and macros
---------------

The monitor counts 49,406 core_clk cycles from the core reset's release to
the bench's end, 7 fewer than sign-off's 49,413.

.. code-block:: text

   valid beat into the delay buffer (sample pair)   24981   50.6 %
   no beat, running (input-valid gap)                2245    4.5 %
   no beat, waiting for the start                    1012    2.0 %
   no beat, draining                                   32    0.1 %
   no beat, held                                    21117   42.7 %   8,882 of them with register loading

   macro port              MEN and read  MEN and write  reads at a new address  writes of a second half
   u_delay.u_bank_even A              0          12491                       0                     6245
   u_delay.u_bank_even B          24981              0                    6246                        0
   u_fraction.u_table_0 A         24977            512                   24977                        0

Sign-off scores a macro access from the clock pin's Liberty energy under its
``when`` condition (36.01 pJ a read, 42.32 pJ a write), with the pins of the
condition treated as independent. The banks tie MEN to WEN on port A and MEN
to REN on port B, so sign-off counts p squared of the cycles for a port with
enable duty p. Its figure for all four macros, 3,301.8 nJ, equals that rule's
(3,302.0 nJ), against 4,994.1 nJ counted access by access. Each bank is 736
nJ by sign-off's rule and 1,567 nJ by its accesses.

Predictions
-----------

.. list-table:: Changes taken from the plan's table and the figures above (sign-off's terms, typical corner)
   :header-rows: 1

   * - Change
     - Basis
     - Predicted
   * - each bank word written once
     - writes halve to 6,245 a bank; p squared on port A
     - 205 nJ, 0.58 mW (529 nJ by access count)
   * - a bank read only when its word address moves
     - reads fall to 6,246 a bank; p squared on port B
     - 857 nJ, 2.43 mW (1,349 nJ by access count)
   * - delay buffer stages loaded with their valid
     - 160 sideband and output bits and 64 capture bits, each about 3.1 uW of clock pin at 140 MHz, idle half the cycles and the capture three quarters; 2.1 uW per gate
     - 0.4 mW
   * - fraction unit's sample and product registers on their valid (within the floorplan's area)
     - 172 bits idle half the cycles, about 30 gates
     - 0.2 mW
   * - FFT, model and input stages on their valid
     - 812 bits, about 1.2 mW net, but about 3,900 um2 of gates against about 700 um2 left
     - not taken
   * - clock tree with fewer cells below the gates
     - 900 tree cells, about 450 of them free-running at 5.6 mW
     - 0.5 to 1 mW
   * - cells downsized after the route
     - 2,940 repair buffers and the combinational 8.1 mW
     - 0.3 mW
   * - all taken changes
     -
     - 4.4 to 4.9 mW, to about 42.3 to 42.8 mW

The two bank changes alone (3.0 mW in sign-off's terms) fall short of the
4.74 mW to save, as review row P1 expected, so the register enables, the
clock tree and the downsizing are needed as well. The phase tables' reads
stay, since their address moves on every beat and a held copy does not fit.
