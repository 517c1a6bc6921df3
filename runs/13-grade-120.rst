120 MHz grade
=============

The grade lays revision 2 out again for a core clock of 8.333 ns and a
register clock of 16.666 ns, beside release 1.5, which stays as released. The
plan and its figures are in doc/plan.rst, 120 MHz grade, and the review of
the plan in doc/design_review.rst, DR-43 to DR-49.

Probe (run 46)
--------------

``make grade-probe`` times release 1.5's layout with the grade's constraints
(``signoff run signoff/monreale_dmc_120.toml -D variant=rev2_capture --only
parasitics,slack,clocks,sdc,constrained``)::

    FAIL  slack        44 of 45 items passed, 49 s
        fail setup/func/slow_1p08V_125C: -0.15646 ns (at least 0), u_grid.u_macro/A_DOUT[0] to u_sequencer/grid_capture[0]$_DFF_P_/D; 10 of 9786 endpoints miss, by 0.8388 ns in all

Only the grid reads miss. Hold is unchanged (+0.033 ns at the fast corner),
and shift and capture are not touched by the periods. ``make path-classes``
on the same parasitics (runs/grade_120/probe_paths.txt) splits each class's
worst path::

    Class                                            Failing  Launch   Start Repeaters   Logic Stages Capture
    row SRAM read to capture                               0   1.256   7.703     0.655   0.006      0   1.930
    grid SRAM read to capture                             10   1.254   7.711     0.857   0.005      0   1.955

The read is the macro's access time, 7.71 ns with the derate, plus the wire
to a capture register 630 to 950 um away, which carries four repeaters. The
SRAMs are clocked 0.70 ns before their capture registers, and that skew is
all that makes the read fit at 106 MHz.

Review
------

One fresh review read the plan and the probe before the first placement run
and gave three medium and four low findings (DR-43 to DR-49). The capture
placement as first written overlapped the registers of abutting macros and
put some outside the core, nothing fixed the capture-mode hold at the reset
synchronizers, and nothing checked the clock-network power limit. All seven
were fixed before placement, except the clock-power check, which runs on the
routed grade.

Placement and global route (runs 47 and 48)
-------------------------------------------

Run 47 is the grade's flow with the capture registers at their pins. Run 48
is the same flow without ``flow/capture_place.tcl``, as a control, stopped
after global route. Both start from the same floorplan. Slacks are the
flow's own at slow_1p08V_125C on placement parasitics after global route:

==============================  ===========  =================
Figure                          Run 47       Run 48 (control)
==============================  ===========  =================
utilization at placement        55.97%       not measured
grid SRAM read                  +1.075 ns    +0.260 ns
row SRAM reads (worst macro)    +0.945 ns    +0.350 ns
column SRAM reads               +1.303 ns    +0.860 ns
captures to the next stage      +2.143 ns    +2.556 ns
SRAM address inputs             +2.315 ns    +2.216 ns
worst path (flow's report)      +0.32 ns     +0.27 ns
global route overflow           0            0
==============================  ===========  =================

The capture registers lie 8 to 73 um from their pins after placement, and
the column table-read captures, behind their multiplexers, 162 to 226 um
(``make grade-place``). Every spare flip-flop's reach holds (373 um at most
against 400 um). With the reads out of the way, both runs are set by the lane
R5 horizontal blend (``u_lane1/r4_vertical`` to ``r5_horizontal``), the
class with the deepest logic. Run 47 was routed.

Clock gates of the table-read banks (run 49)
--------------------------------------------

``flow/capture_place.tcl`` moves each table-read bank's clock gate to the
middle of its registers, so that the ungated clock, not the gated one, runs
to the macro edge. Run 49 left the gates where the placer put them, with the
rest of run 47 unchanged, and stopped after the tree. On the tree stage's
placement estimate (``scripts/clock_power.tcl`` with run 47's sign-off
activity at 120 MHz) the clock network drew 7.059 mW against run 47's
7.104 mW, but the flow's worst setup slack after the tree fell from +0.43 ns
to +0.10 ns. The gates stay moved, and the 45 uW went unspent.

Routed grade and sign-off (run 47)
----------------------------------

Detailed routing ended with 0 violations, and the routed repair stage found
nothing to repair::

    eco_hold: routed, slow setup slack 0.220 ns at u_regfile/g_entry[22].u_gate.u_cell/GATE
    eco_hold: routed, fast hold slack 0.032 ns at u_lane0/g_knot[0].r4_column[3]$_DFF_P_/D
    eco_hold: nothing to repair

``signoff run signoff/monreale_dmc_120.toml`` passed every check but
``rebuilt`` (the views were not committed yet) and ``record`` (no rows yet)::

    figures: bench_mpixels_per_s=240.01 bench_latency_cycles=12 synth_cells=36966 ... power_mw=20.958
      period_ns=8.333 setup_slack_ns=0.22025 hold_slack_ns=0.031864 timed_endpoints=29681 exceptions=10

The views were then built (``make grade-views``), committed under
views/grade_120/, and the figures recorded (``--record``). ``make
grade-pin-compare`` finds all 272 pins and the size of the grade's abstract
equal to release 1.5's. The two abstracts differ only in their generator
line.

================================  ===================  ===================
Class (slow_1p08V_125C, setup)    1.5's layout, probe  Grade, run 47
================================  ===================  ===================
grid SRAM read to capture         -0.156 ns            +0.992 ns
row SRAM read to capture          +0.034 ns            +0.869 ns
column SRAM read to capture       +0.408 ns            +1.194 ns
SRAM captures to the next stage   +2.137 ns            +2.224 ns
SRAM address inputs               +2.166 ns            +1.762 ns
register file entry clock gates   +0.770 ns            +0.220 ns
lane R5 horizontal blend          +0.249 ns            +0.616 ns
s_axil_aclk to clk                +1.189 ns            +0.752 ns
================================  ===================  ===================

The reads now carry no repeater (row and grid) or one (column table reads),
and the worst path of the block moved to the register file's clock-gate
enables, whose wire from the sequencer crosses the register file
(3.0 ns of repeaters). The address inputs pay for the SRAMs' earlier clock
(their capture clock is 1.13 ns, against 1.98 ns at the read captures).
The capture distances are in runs/grade_120/capture_distance.txt: the read
captures lie 8 to 66 um from their pins, against 13 to 954 um in release 1.5.

Power at 120 MHz on the workload is 20.96 mW, of which the clock network
draws 7.098 mW (``make grade-clock-power``), 2 uW under its limit of
7.1 mW. Against release 1.5 scaled to 120 MHz (6.76 mW), the tree has 47
more balancing buffers (+0.26 mW) and 17 more repeaters (+0.16 mW), which
the clock reaching six bands of capture registers at the macro edges needs.

Clean checkout (run 50)
-----------------------

A clean clone of ac8917f ran ``make signoff`` and, beside it, ``make
signoff-grade``, each with the flow on 6 threads. The base, revision 2 and
the capture stage of release 1.5 were reused by their unchanged stage
hashes, and the grade was built from revision 2's synthesis, which took
39 minutes to GDS::

    SIGNOFF PASS monreale_dmc: 32 passed; not applicable: levels, faults
    SIGNOFF PASS monreale_dmc_1_3: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS monreale_dmc_120: 31 passed; not applicable: frozen, levels, faults
    grade-reports: PASS, 23 targets

``make signoff`` took 85 min 52 s and ``make signoff-grade`` 84 min 2 s,
both with status 0, so every own check and fault case passed. The grade's
routed database, DEF and netlist have the digests of run 47's. Every report
under runs/ that the two wrote equals the committed one, except the run
times, the digest of the grade's copy of revision 2's synthesis (whose
Yosys source attributes name the checkout's path), and runs/paths.txt of
release 1.5, which now has the three new classes and the makeup of each
class's worst path. CI (``.ci/run``) passed in a clean clone of e212564 in
30 min 17 s beside it.

Release run (run 51)
--------------------

``signoff run signoff/monreale_dmc_120.toml --release`` at b063283, on run
50's build, ended as a release with nothing left out, record 17 of 17, in
19 min 59 s::

    SIGNOFF PASS monreale_dmc_120: 31 passed; not applicable: frozen, levels, faults

Sign-off notes that the kit's extra DRC rules are not run in a release of
over 10,000 cells. Release 1.6 is commit b063283; release 1.5 stays commit
24999c6, and its configuration passed again in run 50.

