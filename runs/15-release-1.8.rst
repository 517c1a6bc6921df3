Release 1.8, reset clears of the valid outputs
==============================================

Release 1.8 is revision 3 of the block in the metal layers of both shipped
layouts, release 1.5's at 106 MHz and the 120 MHz grade's. BVALID, RVALID
and the output stream's TVALID, TUSER and TLAST now fall as soon as their
reset pin is low. The design is in doc/plan.rst (Resets, Revision 3), the
interface in doc/interface.rst (Resets, Test), and the choices in
doc/design_review.rst, DR-59 to DR-65.

The fault (run 61)
------------------

The locked testbench holds BVALID and RVALID low while ``s_axil_aresetn`` is
low and TVALID low while ``rst_n`` is low, and counts the output beats due
after ``rst_n`` falls as lost. Built on revision 2's RTL (a clone of 9b3ffae
with that testbench), ``make -k bench`` gave::

    FAIL resets           0.07 s  BENCH FAIL resets: cycle 6895: m_axis_tvalid high while rst_n is low
    FAIL dr1              0.10 s  BENCH FAIL dr1: cycle 6482: m_axis_tvalid high while rst_n is low
    FAIL dr2_dr3          0.10 s  BENCH FAIL dr2_dr3: cycle 9059: m_axis_tvalid high while rst_n is low
    FAIL unlocked         0.21 s  BENCH FAIL unlocked: cycle 11907: m_axis_tvalid high while rst_n is low

and the other seven runs passed. Every register took its reset through the
two-flip-flop synchronizer, so the valid outputs followed the pin only at the
third edge of their clock.

Rebuild on a new machine (run 61)
---------------------------------

The build folder of release 1.7 was gone, so a clean clone of 9b3ffae built
the base, revision 2, the capture fix and the grade from the committed files
on 6 threads: the base and both metal-only stages in 97 minutes, the grade
in 60 minutes beside it. ``make base-digest`` then found the base equal to
release 1.3's database, DEF and netlist byte for byte. The revision-3 stages
start from these layouts.

The mend
--------

The five registers take the pin at an asynchronous clear and keep the
synchronized reset. In the netlists they are ``sdfrbpq_1`` cells whose
``RESET_B`` was tied high, so the patch only moves ``RESET_B`` to the pin's
input buffer net, through spare buffers where the register is far away. On
the revision-3 RTL, sign-off's function group (``--only
lock,design,bench,coverage,mutants``) passed: 11 of 11 runs, lines 99.65%,
branches 99.57%, mutants 28 of 30 and 20 of 20. The draw moved with the RTL
text, and its new survivor, mutant 5, leaves lane 0's TUSER register without
any reset, which the locked bench does not check during a reset.

``tests/reset/dmc_reset_outputs_tb.sv``, written from the interface, holds
the five outputs low while their pin is low and TUSER and TLAST low while
TVALID is low, over 90 resets a run at random phases. ``make
bench-reset-outputs-mutants`` shows it failing on four mutants, TUSER or
TLAST never reset (mutant 5's change) and TVALID or BVALID reset only
synchronously. Given to sign-off as an extra bench, it failed with no mutant
on::

    ERROR mutants      0 of 1 items passed, 578 s
        error run: with no mutant on, run seed=1 of dmc_reset_outputs_tb does not pass on the RTL as Yosys reads it:
        BENCH FAIL: check (a): m_axis_tvalid 0, m_axis_tuser 1, m_axis_tlast 0 while rst_n is low

Sign-off's mutant build clears ``m_axis_tuser`` from ``rst_n | select[5]``,
mutant 5's select. A probe added to a copy of the bench saw that net fall at
5686.413 ns while the register kept its 1; TVALID and TLAST, cleared from
``rst_n`` itself, fell. The bench was taken out of the configuration again,
and it runs as an own check.

In run 66 the extra bench was given to sign-off's mutants check once more,
on signoff 1.6d, and it ended the same way, ``m_axis_tuser 1 while rst_n
is low`` with no mutant on. A 30-line Verilator case of the same construct,
a register cleared from ``rst_n`` ORed with a select that is 0, built with
sign-off's flags, clears as it should, so the cause lies in the full build
and was not found.

Metal-only stages (runs 62 and 63)
----------------------------------

``flow/eco_spares.tcl`` runs ``eco/revision3_120.tcl`` on the grade's routed
layout and ``eco/revision3.tcl`` on release 1.5's. With guides up to Metal4
(run 62) the grade's stage routed clean but stopped on the antenna check::

    eco_spares: 0 routing violations
    [INFO ANT-0002] Found 2 net violations.
    eco_spares: 2 antenna violations
    Error: eco_spares.tcl, 354 eco_spares: 2 nets break the antenna rule

A diode would be a new cell. With guides up to Metal3, as for the capture fix
(run 63), both stages passed:

==================================  ==================  ==================
                                    1.5 (``rev3``)      grade
==================================  ==================  ==================
spares used                         4 buffers           5 buffers
nets routed again                   14                  15
other nets moved by the router      3                   6
routing violations, antennas        0, 0                0, 0
detailed route                      446 s               448 s
==================================  ==================  ==================

No cell was added, removed, resized or moved in either layout.

Timing of the new arcs
----------------------

Sign-off's ``slack`` check on each unfilled revision-3 layout (``--only``
timing groups, ``-D gds=`` the routed GDS; working runs in build/signoff)
gave the worst recovery and removal slacks below. In ``func`` the recovery
check counts against the 4 ns bound from the pin, and removal is dropped
with the hold check of the reset pins.

========================================  ================  ================
Check, mode, corner                       1.5               grade
========================================  ================  ================
recovery, func, slow_1p08V_125C           +1.426 ns         +1.086 ns
recovery, func, fast_1p32V_m40C           +3.113 ns         +3.003 ns
recovery, capture, slow_1p08V_125C        +26.943 ns        +26.461 ns
removal, capture, slow_1p08V_125C         +0.617 ns         +0.347 ns
removal, capture, fast_1p32V_m40C         +0.138 ns         +0.060 ns
========================================  ================  ================

The worst recovery paths end at lane 0's registers, after three (1.5) or
four (grade) spare buffers. The worst removal path is RVALID's, which takes
the input buffer's net directly. Setup and hold elsewhere moved by at most
1 ps: func setup +0.940 ns (1.5) and +0.220 ns (grade), hold +0.033 ns and
+0.032 ns at the fast corner. ``equiv``, ``rtl``, ``frozen`` and
``crossings`` passed on both layouts in the same runs, the clears listed as
``other/rst_n`` and not verified by sign-off. ``make reset-release`` passes
its 14 proofs on both final netlists and fails its five clear proofs on
release 1.5's netlist.

Sign-off (run 64) and release (run 65)
--------------------------------------

A clean clone of 734db33, with the routed layouts and fills of the working
build reused by their stage hashes and fill digests, ran ``make signoff`` and
then, 40 minutes later, ``make signoff-grade`` (run 64). Views were built
again and equal the committed ones byte for byte. Release 1.5's sign-off and
its density run failed on the record alone::

    FAIL  record       16 of 17 items passed, 0 s
        fail excepted_endpoints: 18, recorded as 8 (within 0.02)
    SIGNOFF FAIL monreale_dmc (not signed off): 31 passed; failed: record; not applicable: levels, faults
    SIGNOFF FAIL monreale_dmc_density (not signed off): 30 passed; failed: record; open: drc; not applicable: levels, faults
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: ...]

The ten new endpoints of the reset pins' bound are the clears' recovery
checks, so the record was renewed with ``--only exceptions,record --record``
for the four configurations (c5d767a). Everything else passed, DRC with the
kit's extra rules in 58 minutes on the filled GDS, LVS, gatesim 22 of 22,
equiv, rtl and frozen among them.

The grade's two runs ended the same way::

    PASS  drc          3 of 3 items passed, 6832 s
    SIGNOFF FAIL monreale_dmc_120 (not signed off): 31 passed; failed: record; not applicable: levels, faults
    SIGNOFF FAIL monreale_dmc_120_density (not signed off): 30 passed; failed: record; open: drc; not applicable: levels, faults

Their DRC took 114 minutes, since a memory watch stopped the grade's make
for 46 minutes while four sign-off runs shared the machine. The grade's fill
reports then ran on revision 3 (runs/grade_120/fill/): setup +0.167 ns
(func, slow) and hold +0.034 ns (fast) with the fill grounded, no failing
endpoint, and a clock network of 7.187 mW against 7.099 mW without fill, the
listed miss ``grade-fill-power`` (7.186 and 7.098 mW on release 1.7). Its
control total reads 20.77 mW against sign-off's 20.96 mW, as on release 1.8.
The grade's own reports after them had not ended when the release landed.

Release runs (run 65), in a second clean clone of c5d767a with the first's
build folder copied::

    signoff run signoff/monreale_dmc.toml --release --out build/signoff/release_monreale_dmc
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS monreale_dmc: 32 passed; not applicable: levels, faults
    signoff run signoff/monreale_dmc_120.toml --release --out build/signoff/release_monreale_dmc_120
    SIGNOFF PASS monreale_dmc_120: 32 passed; not applicable: levels, faults

in 34 min 20 s and 27 min 59 s. The grade now has a ``frozen`` check, so its
count rises from 31 to 32. Setup +0.940 ns and +0.220 ns (func, slow), hold
+0.033 ns and +0.032 ns (fast), capture setup +23.17 ns and +22.77 ns, shift
+26.88 ns and +26.97 ns.

Power on the workload (typ_1p20V_25C, sign-off's figures without fill):

=====================  ===========  ===========
Group                  1.8          grade
=====================  ===========  ===========
clock network          5.973 mW     7.099 mW
total                  18.216 mW    20.960 mW
=====================  ===========  ===========

With the fill grounded (``make fill-power`` in run 64), release 1.8 reads
18.18 mW and a clock network of 6.04 mW. Its control total reads 18.03 mW,
0.18 mW under sign-off's, while its clock network equals sign-off's
5.973 mW; the difference in the other groups was not traced.

Revision 3 adds no clock load, so the clock network stays as in releases 1.5
and 1.6.

CI on the release commit (run 66)
---------------------------------

CI on c5d767a stopped at ``make xcheck-fault`` after 1718 s: its patch no
longer applied, since revision 3 had added the pin clear of
``s_axil_bvalid`` beside the synchronous clear that the patch removed::

    xcheck-fault: applying tests/cases/xcheck_bvalid_reset.patch
    1 out of 1 hunk FAILED -- saving rejects to file rtl/dmc_axil_slave.sv.rej

d8a20c0 removes both clears in the patched copy, which leaves BVALID
unknown from ``clk`` cycle 5, and the check rejects it. ``.ci/run`` on a
clean clone of d8a20c0 then stopped at ``make param-check``, whose lint
(``-Wall``) had not run on revision 3::

    %Warning-SYNCASYNCNET: rtl/monreale_dmc.sv:7:23: Signal flopped as both synchronous and async: 'rst_n'
    %Warning-SYNCASYNCNET: rtl/monreale_dmc.sv:23:23: Signal flopped as both synchronous and async: 's_axil_aresetn'
    param-check: FAIL: a KNOTS value does not build

Each pin now clears its port's output registers at ``RESET_B`` and is
sampled as data by its synchronizer, as the design intends, so b89ca3a
waives ``SYNCASYNCNET`` for those two pins of the top level and nowhere
else. ``KNOTS`` 3 builds to 30,897 cells (4,388 flip-flops, 545,807 um2)
and ``KNOTS`` 4 to 31,416 cells (4,576 flip-flops, 557,819 um2).
``param-check-fault`` had passed on d8a20c0 only because its KNOTS 3 lint
failed on the reset pins; it now also requires its own ``SELRANGE``
warning. The remaining targets of ``make ci`` ran with ``make -k`` in the
same clone on the fix and all passed. ``.ci/run`` on a clean clone of
b89ca3a then passed in 2218 s, beside the layout rebuild below.

Rebuild and release at b89ca3a (run 67)
---------------------------------------

The machine was new and its build folder empty. A clean clone of d8a20c0,
later moved to b89ca3a, which changes no stage input, built both layouts
from the committed files side by side on 6 threads each: ``make final``
(the base, revision 2, the capture fix and revision 3) in 84 minutes, the
base to GDS in 55 of them, and ``make grade`` in 56 minutes. ``make fill``
took 746 s and ``make grade-fill`` 599 s, each with about 6 minutes of
density measurement after it. The views of both layouts equal the committed
ones byte for byte, the grade's ``frozen`` check and both ``rebuilt``
checks passed, and the figures equal run 65's::

    signoff run signoff/monreale_dmc_120.toml --release --out build/signoff/release3_monreale_dmc_120
    SIGNOFF PASS monreale_dmc_120: 32 passed; not applicable: levels, faults
    signoff run signoff/monreale_dmc.toml --release --out build/signoff/release3_monreale_dmc
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS monreale_dmc: 32 passed; not applicable: levels, faults

in 20 min 36 s and 22 min 48 s. Setup +0.940 ns and +0.220 ns, hold
+0.033 ns and +0.032 ns, power 18.216 mW and 20.96 mW, 36,932 synthesized
cells.

Own reports and release at 44b71b0 (run 68)
-------------------------------------------

In the rebuilt checkout, the grade's fill reports and own reports of ``make
signoff-grade`` ran on sign-off's outputs of run 67's release run, and
``make signoff`` ran whole on release 1.8's layout. Two of the grade's
reports failed on revision 3 for reasons of their own::

    fill-abstract: FAIL: cannot read build/fill/grade_120/fill.gds: Unable to open file
    lane-cells: FAIL: synthesized: cannot name flip-flop u_lane0/out_last$_DFF_PN0_ (output nets ['m_axis_tlast'])

``grade-fill-abstract`` still read the fill of the grade without revision
3, and revision 3's synthesis names lane 0's TUSER and TLAST registers
``out_user`` and ``out_last``, which ``lane-cells`` did not know. 44b71b0
mends both: the grade's fill lies inside its abstract's obstructions, and
``lane-cells`` writes both lanes' reports. Every other report and fault case
of the grade passed but the two listed misses, ``grade-fill-power`` (clock
network 7.187 mW with the fill grounded) and ``grade-sdc-readback`` (output
hold at slow +0.385 against sign-off's +0.397 ns, 12.3 ps, and setup 6.2 ps,
in build/grade_120/checks/sdc_readback/), and the grade's reports under
runs/grade_120/ are now those of revision 3.
``make signoff`` ran whole in 2 h 40 min (exit 2) and failed only on the
listed ``sdc-readback`` (capture and shift setup at slow 5.4 ps off
sign-off's, output setup in ``func`` 5.3 ps) and
on the density run's open TM2.c::

    SIGNOFF PASS monreale_dmc: 32 passed; not applicable: levels, faults
    SIGNOFF OPEN monreale_dmc_density (not signed off): 31 passed; open: drc; not applicable: levels, faults
    SIGNOFF PASS monreale_dmc_1_3: 30 passed; not applicable: frozen, rebuilt, levels, faults

DRC with the kit's extra rules passed on the filled GDS in 2241 s. The
base equals release 1.3 (``make base-digest``), every front-end layer of
revision 3 equals the base's, 17 nets differ from release 1.5, all listed
by the stage, ``make reset-release`` passes its 14 proofs, ``make
scan-capture`` compares 73,520 values with no mismatch, the fill reports
read setup +0.937 ns and a control total of 18.03 mW, and every fault case
was caught. Its reports under runs/ are now those of revision 3. The
synthesized netlist's digest in runs/scan_capture.txt differs from run
64's; the netlist names its sources by the checkout's path, which differs,
and the two netlists were not compared (the final database's digest is
unchanged).

At 44b71b0, in a clean clone sharing run 67's build folder::

    SIGNOFF PASS monreale_dmc_120: 32 passed; not applicable: levels, faults
    SIGNOFF PASS monreale_dmc: 32 passed; not applicable: levels, faults

in 27 min 59 s and 27 min 15 s, with ``.ci/run`` and ``make signoff``
running beside them, and the same figures as runs 65 and 67. ``.ci/run``
on a clean clone of 44b71b0 passed in 2437 s.

Not run or open
---------------

- The grade's clock network on the grounded-fill bound stays over its
  7.1 mW limit (``grade-fill-power`` in signoff/pending), and the hand-off
  SDCs' read-back difference stays open (``sdc-readback``).
- The extra bench cannot join sign-off's mutants check (above), so
  survivor 5 rests on ``make bench-reset-outputs-mutants``.
- The fall of the five outputs after their pin is not timed, and the timing
  models hold no arc for it.
- The revision-3 patch files repeat their two procedures.
- CI failed on c5d767a and d8a20c0 (run 66); it passed on b89ca3a (run
  66) and on 44b71b0, the release commit (run 68).
- runs/eco_slack.txt labels revision 3's layout ``1.5``, the name of the
  layout that it changes; its header names the database.
- The grade's own sign-off and density runs of ``make signoff-grade`` were
  not run again after run 64; its fill and own reports took the outputs of
  its release run.
