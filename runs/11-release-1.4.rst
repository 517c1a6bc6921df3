Release 1.4
===========

Release 1.4 is revision 2 of the block, made in the metal layers of release
1.3. Revision 2 adds ``STATUS[5]`` (``SHORT_LINE``) and moves ``ID[7:0]`` to
0x02 (doc/interface.rst). The base layers, outline, pins, clock tree, modes,
port budgets, latency and margins of release 1.3 are kept, and no cell is
added, removed, resized or moved. The RTL change and the patch are described
in doc/plan.rst, Revision 2.

The base
--------

``make base`` builds release 1.3 from the revision-1 sources that ``make
rev1-sources`` restores in build/rev1 (eco/revision2.patch undone, every file
checked against eco/revision1.sha256). The stage hashes of release 1.3 are
unchanged, so the working build reused run 28's database, and ``make
base-digest`` found its routed database, DEF and netlist equal to release
1.3's digest (eco/base-1.3.sha256). The clean checkout of run 37 built the base
again from synthesis on 6 threads and matched the same digest.

Deriving the patch
------------------

Revision 2 synthesizes in 30 s (``make revision_synth``) to 4,595 flip-flops,
one more than revision 1. The cones of the changed registers were read on
release 1.3's routed netlist. ``u_axil/u_status.status[4]`` takes an
a21oi_1 of its event, an o21ai_1 of its clear (``_0283_``, the inverse of
``wdata_q[5]``, and ``_0926_``, the inverse of a byte-0 clear) and the core
reset (``_0930_``), so ``status[5]`` copies that cone. The read data of
``s_axil_rdata[0]``, ``[1]`` and ``[5]`` is an a21oi_1 over a nand2_1 of the
register fields, in which ``_0718_`` selects ``ID`` and ``_0815_`` selects
``STATUS``. The event needs the beat index, for which ``_0943_`` already holds
bits 8 to 6 of ``beat_count``, and the lock, which the D input of the lock
register holds with the core reset. eco/revision2.tcl wires these terms into
12 spares of clusters 10 and 15.

Routing the patch
-----------------

Five runs of the stage (flow/eco_spares.tcl) were needed to route the patch
without touching the clock nets. Each started from release 1.3's
6_final.odb, in flow variant ``rev2``.

=====  ===============================================  ==========  =======================================
Run    Method                                           Markers     Result
=====  ===============================================  ==========  =======================================
31     41 touched nets routed again; spacing rule off   0           225 nets differ: 175 clock nets written
       for the router; global route limited to Metal4                back with a taper on each segment, one
       after the start                                               clock net moved, 6 nets on Metal5
32     every other net held as special wiring, global   6           stopped after 60 iterations
       route limited to Metal4 from the start
33     as 32, lock from the D input of the lock         6           stopped at iteration 24; the router
       register, chain member below Metal5                           then crashed writing access points
                                                                     (``dbITerm::setAccessPoint``)
34     as 33 without the special wiring: every other    0           43 nets differ: 37 routed, 6 moved
       wire copied, put back where its shapes came                   by the router, no clock net
       back unchanged
35     as 34, other nets' guides removed so that the    2           stopped at iteration 24
       detailed router stays below Metal5
=====  ===============================================  ==========  =======================================

Run 31 ended with every sign-off check of groups logic, layout, timing and
decks passing except ``frozen``, which found 23 changed Metal5 wires, on
clock nets among them (``clk`` and the gated clocks of ``u_regfile`` and
``u_lane1``). The router rewrites every wire that it reads, and it wrote the
clock nets without their rule, which the DEF shows as ``TAPER``:

::

  -       + ROUTED Metal3 ( 862560 882420 ) ( 888000 * )
  +       + ROUTED Metal3 TAPER ( 862560 882420 ) ( 888000 * )

It also moved ``clknet_3_2_0_clk_regs`` on Metal3 to Metal5. Three of the
touched nets had Metal5 wires in the base (``u_sequencer/net10308``,
``beat_count[2]`` and ``next_line[9]``), which the review of revision 2
pointed out too (doc/design_review.rst, DR-20).

Holding every other net as special wiring (runs 32 and 33) keeps the router
off them, but six markers stayed where a new route needs a pin next to a
held wire, two Metal2 shorts and four spacing violations, such as

::

  violation type: Short
        srcs: net:eco_status5 net:net9382
        bbox = (788.0600, 943.5950) - (788.2600, 943.8850) on Layer Metal2

and the router crashed in its last step. Run 34 lets the router move a
neighbour where it must and puts every other wire back from its copy. Six
neighbours moved (``knot_shift[6]``, ``u_axil/_0425_``, ``_0427_``,
``net10213``, ``net9976`` and ``net9382``, none a clock net), and the 178
clock nets came back unchanged. Keeping the detailed router below Metal5 as
well (run 35) left two markers that it could not clear.

So Metal5 changes on two nets of run 34: ``beat_count[2]``, the only source
of bit 2 of the beat count, loses the two Metal5 segments that carried it to
a scan neighbour 480 um west, and the router took one Metal5 segment for
``u_axil/_0863_``. TopVia1 and TopMetal1 hold, and ``[frozen]`` names them and
the layers above. The stage took 257 s, 243 s of it in the detailed router.

Sign-off of revision 2
----------------------

``signoff run signoff/monreale_dmc.toml`` on run 34 (run 36) ended
``SIGNOFF PASS``, 32 checks, in 28 minutes beside the sign-off of release
1.3. ``frozen`` kept the base layers, pins, pin order, outline and clock
tree and the layers from TopVia1 up, with 0 cells added, removed, resized or
moved and 43 nets rerouted. ``equiv`` proved the patched netlist against the
revision-2 synthesis, and ``rtl`` against the revision-2 RTL.

==============================================  ============  ============
Figure (sign-off)                               Revision 2    Release 1.3
==============================================  ============  ============
worst setup, func, slow_1p08V_125C              +0.941 ns     +0.927 ns
worst hold, func, fast_1p32V_m40C               +0.034 ns     +0.030 ns
worst hold, func, slow_1p08V_125C               +0.179 ns     +0.177 ns
worst setup, shift, slow_1p08V_125C             +26.88 ns     +26.87 ns
power on the workload, typ_1p20V_25C            18.215 mW     18.213 mW
clock network                                   5.972 mW      5.970 mW
signal wire                                     2.573 m       2.570 m
static drop, ``VSS``                            0.083%        0.083%
port skew                                       0.186 ns      0.187 ns
synthesized cells                               36,966        37,073
==============================================  ============  ============

The worst setup path is the same grid SRAM read into
``u_sequencer/grid_capture[0]``, and the worst hold path the same
``done_resp`` to ``response_error`` hop, with 4 ps more slack than in release 1.3.
Release 1.3's configuration, signoff/monreale_dmc_1_3.toml, passed 29
checks on the same base, with release 1.3's figures, and failed only
``record`` until its rows were added to runs/signoff.csv with ``--record``.

``make eco-slack`` reads both layouts with their own sign-off parasitics
(runs/eco_slack.txt). The 4 endpoints behind the new nets (``status[5]``,
``s_axil_rdata[1]``, ``s_axil_rdata[5]`` and the scan input of
``shift_copy[15]``) have +2.561 ns of setup at the slow corner and +0.104 ns
of hold at the fast one. The 850 endpoints behind every touched net moved by
at most 15 ps: setup +1.882 to +1.867 ns, hold +0.087 to +0.091 ns.

Clean checkout and CI
---------------------

A clean clone of 346894d built the base from synthesis on 6 threads in
49 minutes, beside other runs, and ``make base-digest`` found it equal to
release 1.3 (run 37). After pulling 8478b4a, ``make signoff`` in that clone
(run 38) built the revision-2 synthesis, the stage and the GDS again, with
the same six moved nets and the same database as run 34, and ended
``SIGNOFF PASS`` for revision 2. Two of the project's own checks failed
there, and both were fixed:

- ``make integrator-rails`` read the feed points from
  signoff/monreale_dmc.toml, which had lost its ``[power]`` table to the
  shared file signoff/monreale_dmc.common.toml (``VDD vias differ from the
  sign-off feed points (0 points without a via, 126 vias without a point)``).
  It and scripts/power_sources.tcl now read the shared file.
- ``make mask-diff-fault`` took its bad input from the flow variant
  ``eco_demo``, which a clean build does not hold (``missing file
  .../eco_demo/6_final.gds``). It now adds an Activ box to a copy of the
  revised GDS (tests/cases/mask_diff_activ.py).

CI (``.ci/run``) in a clean clone of 50d91f3 failed in the four-state check,
which still expected revision 1's identity (``ERROR clk cycle 74: ID reads
444d0502``). The check now expects 0x02, and CI passed in a clean clone of
094ab99 in 26 minutes, beside run 39.

After pulling 094ab99, ``make signoff`` in the same clone (run 39) ran every
step again in 70 minutes: ``SIGNOFF PASS`` for revision 2 (32 checks) and for
release 1.3 with its own configuration (30 checks), and every own check,
fault case and report passing, ``bench-rev2-mutants`` included (9 of 9).
Every report that it wrote under runs/ equals the committed one, apart from
the GDS digests and the run time in the header of runs/mask_diff.txt, since
a GDS carries its write time. Both sign-offs catch 29 of 30 drawn mutants,
and the survivor is in both the known one, the inverted clock of
register-file entry 7 (doc/verification.rst).

Release
-------

``signoff run signoff/monreale_dmc.toml --release`` at 0023a5a, on run 39's
build (run 40), ended ``SIGNOFF PASS`` as a release, 32 checks, nothing left
out, ``record`` 17 of 17, in 15 minutes 37 s. Sign-off noted that the kit's
extra rules were not run (over 10,000 cells) and that density was not
checked.

What was not run or stays open:

- Metal5 changes on two signal nets (above). Holding it exactly would need
  another source for bit 2 of the beat count, which the base lacks.
- Six signal nets next to the patch were moved by the router.
- Sign-off's mutant draw has no mutant in the new logic. The nine of
  ``make bench-rev2-mutants`` cover it, and one of them, the clear that wins
  over an event, is caught only by the status checker inside the design.
- No second change has been tried on the 612 spares that are left.
