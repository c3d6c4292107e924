.. ============================================================================
.. 20_release_1_2.rst -- release run of release 1.2
.. ============================================================================

==================================
Run 20: Release Run of Release 1.2
==================================

Run 20 is the release run of release 1.2: one ``make signoff`` from a fresh
clone with an empty build folder, release 1.1's base and the ECO of release
1.2 together, followed by ``make release``. The ECO and its trials are in
runs/19_release_1_2.rst. The run has not finished; this record gives what
it has done so far.

1. The Run
==========

The start of runs/19, section 6, went on in its own build folder through
pass 3 of the detailed route (121 markers, as run 19A); that folder was
lost with its machine before the route had finished. Run 20 therefore
began again: a fresh clone of commit
b0196b4, with ``build`` linked to an empty folder, ran

.. code-block:: text

    make -j2 -Otarget signoff SIGNOFF_ARGS="-j 7"
    make release SIGNOFF_ARGS="-j 10"

on this machine (Yosys 0.69+post, OpenROAD 26Q2, signoff 1.6d). No
``--record`` is given: fal's record check compares the run with run 18's
rows of runs/signoff.csv and fal_eco1's with trial 19D's. Commit b0196b4
is the last commit that changes an input of a flow stage, a check or a
sign-off configuration; the commits after it change documents and run
records only.

==========================  ============  ======================================
Stage                       Time          Result
==========================  ============  ======================================
Synthesis                   4 min         42,663 cells, as run 19A
Patched RTL, synthesis      beside it     42,770 cells
Floorplan                   1 min         the frozen outline
Placement                   16 min        41,025 cells, 5,900.7 um2, +22.7 ps
                                          (placement RC), as run 19A
Clock tree                  38 min        core skew 38.4 / 34.9 ps at SS / FF
                                          (placement RC), +3.0 ps, 2,952 hold
                                          and setup buffers, as trial 17F
Global route                10 min        no overflow, 415,056 um, as run 18
Detailed route              stopped in    pass 6 of 7 running, 20 markers
                            pass 6        after pass 5, as run 18
==========================  ============  ======================================

The detailed route runs at 12 threads, as in run 18, and its passes 0 to 5
left the markers of runs 18 and 19A; the run was stopped in pass 6:

======  ========  ==========  ============
Pass    Markers   Time        Run 18
======  ========  ==========  ============
0       15,124    40.5 min    15.9 min
1       2,560     79.2 min    26.1 min
2       2,132     61.8 min    21.6 min
3       121       42.4 min    16.2 min
4       27        26.4 min    9.8 min
5       20        21.3 min    9.5 min
======  ========  ==========  ============

The passes take 2.2 to 3 times as long as in run 18 on this machine, so the
route alone takes about five hours here and the whole run more
than eight. The run goes on in the same clone and build folder: make rebuilds a
stage only when the checksum of one of its inputs changes
(``build/fal/stamps``), and no input of any stage changes, so the next part
starts the route again from the clock tree database and keeps synthesis,
floorplan, placement and clock tree as they are.

2. Open
=======

- The rest of the run: the detailed route, the routed repair, the finish,
  the ECO stage, both whole sign-off runs with their own checks, and
  ``make release``.
- Run 19's build folders were not on this machine, so the stages so far are
  compared with runs 18 and 19A by their reported figures, not byte for
  byte.
