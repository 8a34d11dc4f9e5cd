Run 39: first release run of release 1.8, stopped
=================================================

A clean clone of commit b41eac6, which first declared release 1.8, with an
empty build folder ran ``make signoff SIGNOFF_FLAGS=--release`` from 01:18.
The build of all nine layouts, their GDS and views took 15 minutes, and every
final DEF came out byte for byte as in record 036, release 1.8's
``018d30a5...`` included.

Release 1.8's sign-off then failed at once on every check that reads the
sources:

.. code-block:: text

   ERROR design       0 of 1 items passed, 0 s
           error run: design: there is no file build/agrigento_chan_retention/design.json
   SIGNOFF FAIL agrigento_chan_retention (not signed off): 1 passed; failed: design, bench, ...

``make signoff`` built release 1.8's layout, GDS and views, none of which
need the patched sources, so nothing made ``build/agrigento_chan_retention/
design.json``. The working tree had it from the development runs. The run
was stopped at 02:45, and ``signoff-build`` now runs ``make retention-src``
ahead of release 1.8's layout. Release 1.8's power during a self-test moved
to lane 3, which ended earliest.

By then the other releases had given the results of run 35 again:

.. code-block:: text

   lane 1: SIGNOFF PASS agrigento_chan: 31 passed; not applicable: frozen, rebuilt, levels
   lane 1: SIGNOFF FAIL agrigento_chan_eco (not signed off): 30 passed; failed: equiv; not applicable: rebuilt, levels, faults
   lane 2: SIGNOFF PASS agrigento_chan_140: 31 passed; not applicable: rebuilt, levels, faults
   lane 2: SIGNOFF PASS agrigento_chan_spare: 31 passed; not applicable: rebuilt, levels, faults
   lane 2: SIGNOFF PASS agrigento_chan_mbist: 31 passed; not applicable: rebuilt, levels, faults
   lane 2: mbist-checks: every part passed
   lane 3: SIGNOFF FAIL agrigento_chan_metal (not signed off): 30 passed; failed: equiv; not applicable: rebuilt, levels, faults
   lane 3: metal-checks: every part passed

Release 1.7's early sign-off and stitched equivalence, which moved here from
CI, passed (SIGNOFF PARTIAL with 4 passed, and EQUIVALENT). Releases 1.5 and
1.6 had not finished. Run 40 repeats the release run from the corrected
commit.

CI
--

``.ci/run`` on a clean clone of commit 6c6fb3d with an empty build folder
took 13.8 minutes and passed, package installation included. Release 1.8's
lane started beside the shared build and ended last, 14 minutes in; the
shared build took about a minute after the package installation, and the
other three lanes ended after 8 to 12 minutes. The commits from 6c6fb3d to
the declaration changed documents and ``make signoff`` alone.
