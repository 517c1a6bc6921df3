Release 1.1
===========

Release 1.1 keeps the RTL of d271261, the outline, the utilization target, the
modes and every target of release 1.0. It changes the cell library that the
flow and sign-off read, how hold is met, the repair of long wires, the scan
order and the abstract's pins. The runs below made that change, in order.

Cell library
------------

The flow of 1.0 read the standard-cell Liberty that comes with the flow
platform (revision 0.1.3), and so did sign-off by default. The kit installs
revision 0.1.4. Both now read the kit's files: flow/config.mk sets
``LIB_FILES``, ``SLOW_LIB_FILES`` and ``FAST_LIB_FILES`` to
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``, and
signoff/monreale_dmc.toml names the same files in three ``[[corner]]``
entries. The SRAM views are unchanged.

Run 13 timed run 7's routed database (release 1.0) on revision 0.1.4 with
``signoff run ... --only timing``, before any other change::

    FAIL  slack        28 of 30 items passed
      fail hold/func/fast_1p32V_m40C: -0.016178 ns (at least 0), u_lane1/r4_vertical[0][12]$_DFF_P_/Q
           to u_regfile/g_entry[9].value[3]$_DFF_P_/SCD; 4 of 9780 endpoints miss, by 0.03186 ns in all
      fail hold/shift/fast_1p32V_m40C: -0.016194 ns (at least 0), same path; 4 of 9779 endpoints miss

Setup there was +1.210 ns, against +1.249 ns on revision 0.1.3.
``make lib-revisions`` compares the two revisions for the 52 cell masters
of the layout, the same in 1.0 and 1.1 (runs/lib_revisions.txt, on 1.1). Every setup and hold table on
``D``, ``SCD`` and ``SCE`` of ``sg13g2_sdfrbpq_1`` and ``_2`` is equal, and so
are clock-to-output, the clock gate ``sg13g2_slgcp_1``, the buffers
``sg13g2_buf_1`` to ``_16`` and the delay cell ``sg13g2_dlygate4sd3_1``. Five
logic cells differ by 14.7 ps (0.7%) at most. What changed is that 0.1.4
gives every input pin a capacitance range (``SCD`` -13% to +10% at
fast_1p32V_m40C, buffer and clock-gate clock pins up to 15%), which the timer
applies early and late. On the worst hop that moved the launching clock 26 ps
earlier and the capturing clock 20 ps later, 40 ps in all, from +24 ps to
-16 ps. Setting the ranges back to nominal restores the 0.1.3 slack on all
four endpoints (a trial session, not a make target).

Correlation of the wire estimate
--------------------------------

The flow repairs hold after the tree and at global route on its own wire
estimate, from the platform's setRC.tcl. ``make rc-correlation`` times the
same routed database with that estimate and with sign-off's SPEF and
compares the slack of the same 2000 worst endpoints. On run 7 it read hold
at the fast corner 18.6 ps optimistic on average, and the four failing hops
61 to 102 ps optimistic. The platform values have four to twelve times
sign-off's wire resistance, a tenth of its via resistance (2 ohm per cut
against the technology LEF's 20) and no Metal1 capacitance.

flow/layer_rc.tcl (``LAYER_PARASITICS_FILE``) replaces them with values per
corner, fitted to sign-off's nominal extraction of run 7 layer by layer,
scaled by 1.12 (slow) and 0.88 (fast) as sign-off scales them, and divided by
1.08 because global-route guides run about 15% longer than the wires. Mean
and median of estimate minus sign-off, in ps, on run 7:

=======================  ===============  ===============
Check                    setRC.tcl        layer_rc.tcl
=======================  ===============  ===============
fast hold                +18.6 / +14.4    +0.3 / +1.3
fast setup               -92.7 / -76.1    -3.7 / +5.8
slow hold                +19.1 / +16.1    +4.8 / +4.6
slow setup               +121.8 / +2.2    -1.0 / +9.0
=======================  ===============  ===============

At the fast corner 19 of 20 endpoints read hold within 16 ps of sign-off
with the new values (5% to 95%: -22 to +16 ps). The flow's hold margin is
therefore 0.03 ns in place of 0.1 ns, and the rest is left to the routed
repair stage below. On the released layout (runs/rc_correlation.txt) the
estimate reads fast-corner hold 5.6 ps optimistic on average (median
2.8 ps), but one endpoint in twenty more than 46 ps optimistic, so the fit
of run 7 carries over less well than its own figures suggest. The routed
stage found no endpoint under 0.01 ns there.

Scan order
----------

In 1.0 the chains were stitched by location alone, so a hop could launch
from a lane flip-flop on an early branch and capture in a register-file
entry behind a clock gate, clocked up to 150 ps later. The 70 clock gates
and two clock ports make 72 groups, and at the fast corner of run 7 their
mean arrivals spread from 0.88 ns (lane stage gates) to 1.045 ns
(register-file entries).

flow/scan_stitch.tcl now keeps each clock group whole, in placement order,
takes the groups in placement order and cuts them into the same chains
(630 or 631 flip-flops, and 180 on ``s_axil_aclk``). Once the tree is built,
flow/scan_order.tcl (from post_cts.tcl, before timing repair) puts the groups
of each chain in order of falling mean arrival and, inside a group, the
flip-flops from late to early in steps of 20 ps. Every hop then captures no
later than it launches, within 20 ps, except where one group's earliest
flip-flop meets the next group's latest. In run 18, three hops of 4,586
capture more than 20 ps later than they launch, by 64 ps at most, at the
flow's estimate after the tree.

The order costs wire: the hops add up to 369 mm of Manhattan distance in run 18,
against 130 mm in 1.0, and total wire length grew by about 10%. A coarser step
would give some of it back for more hold buffers; that was not tried.

Long wires
----------

In 1.0 ``u_lane0/_19130_/X``, an ``sg13g2_xor2_1``, drives an 855 um net to
``r5_horizontal[0][62]``. Each knot's blend logic in the lane sits beside its
slice of the register file, while the ``r5_horizontal`` flip-flop stays with
its three loads at the lane's west end, and global placement, which is not
timing-driven, has nothing that pulls the two together. The distance is
already there in 3_place.odb and changes by less than 6 um afterwards. 17 of
the lanes' 50 ``r5_horizontal`` input nets are longer than 500 um, and the
1.0 layout has 107 single-load nets over 500 um, 86 of them from X1 drivers.
repair_design left them because the placement estimate read the net at
1.957 ns, under the 20% slew margin (2.006 ns), while coupling on the routed
wire took it to 2.043 ns.

flow/wire_repair.tcl (``POST_RESIZE_TCL``) runs repair_design a second time
after placement with a maximum wire length of 500 um. At 0.27 fF/um, the most
that run 7's routed nets showed, an X1 driver over 500 um stays at 70% of the
limit. It costs about 600 buffers. Run 14, without it, failed on a 700 um
net from an ``sg13g2_a22oi_1`` in ``u_axil``::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_axil/_1874_/A 2.516 ns (at most 2.507),
         u_axil/_1871_/Y 2.514 ns (at most 2.507)

The ten highest slew ratios and the ten longest nets of the released layout
are in runs/slew_report.txt (``make slew-report``). The highest ratio is now
0.806, on a 386 um clock-gate enable net from an ``sg13g2_nor3_1`` in the
register file, against 0.887 on run 7 with revision 0.1.4.

Pins
----

The abstract's Metal2 to Metal4 pins lay under the obstruction of their own
layer. ``make chip-pin-route`` places the abstract in a 2400 x 2000 um die,
puts a chip pin on the facing die edge for each of the 270 signal pins and
routes them with the chip's global and detailed router. On the 1.0 abstract
the router completed every net with no marker, because it ignores a short to
an obstruction on the net's own pin, and the script's clearance check found
all 270 pins at 0 um from their layer's obstruction (0.21 um needed).
flow/views.tcl now cuts each signal pin out of its layer's obstruction by the
layer's spacing from the technology LEF, and the route then passes with
0 unrouted nets, 0 access failures and 0 DRC markers.

A new placement also moved 238 of the 270 pins by up to 47 um (median 7.7 um)
from where release 1.0 put them. flow/pins.tcl, generated by
scripts/pin_lock.py from the 1.0 abstract, puts every signal pin back at its
1.0 position before global placement (``PRE_GLOBAL_PLACE_TCL``), and
``make pin-lock`` checks the built abstract against it.

Routed hold repair
------------------

The flow has a stage between routing and finishing (flow/eco_hold.tcl,
``make eco``). It extracts the routed layout as sign-off does (the kit's
rules, capacitance times 1.12 and 0.88, the technology LEF's cut
resistances), lists the endpoints under ``ECO_HOLD_MARGIN`` (0.01 ns) of hold
slack, and only if there are any, adds delay at those endpoints with
repair_timing, places the new cells with all others held, routes the design
again along the new guides and fills it. In runs 14 to 17 it found nothing
to repair.

To see the repair path work, the stage was run on run 14's routed layout
with a margin of 0.06 ns (trial outside the flow): 51 endpoints were under
it, 58 delay cells were added, the detailed router ended with 0 violations
after the fifth pass, 5 antenna violations were repaired, and the fast-corner
hold rose from +0.021 to +0.059 ns. Rerouting only the changed nets failed
twice first: the detailed router cannot read back its own off-grid entries
into SRAM and port pins (DRT-1010), and then left pins unvisited (DRT-0206),
so the stage now routes every signal wire again, which took 27 minutes on 4
threads.

Run 15: a scan order fault
--------------------------

Run 15 added the long-wire repair, and sign-off's equivalence, RTL and
gate-level checks failed on it::

    fail registers: 1 of 4594 registers' next states differ from the synthesised netlist:
         u_lane1.g_subpixel[1].r7_fraction[8]
    BENCH FAIL workload: cycle 75791: beat of cycle 75776 (line 0 beat 4) came out as
         14431488140ab5f3, expected 1443cc88140ab5f3

Moving a chain's end to its new last flip-flop, scan_order.tcl moved the
first buffer on the way to ``scan_out``. The long-wire repair had put one
there that also drove ``r7_fraction[8]``'s logic, so that logic followed the
chain end. The step now moves only the scan port's own buffer, and it checks
that each of the 91,031 functional inputs keeps its source through buffers,
and stops the flow otherwise. On run 15's placed database the first version
fails that comparison on exactly ``r7_fraction[8]``'s ``D`` input.

Runs 16 to 18
-------------

Run 16 locked the pins and carried the scan order fix. It was stopped in
detailed routing to add a long-wire repair of the reordered scan hops after
the tree, since run 15 showed a 1,326 um hop at 73% of its slew limit. That
repair_design call crashed with a segmentation fault in the hierarchical
netlist (``dbModITerm::getParent``), after the scan step had removed its
loadless buffers, and was taken out again. The long hops stay, within their
limits (runs/slew_report.txt).

Run 17 then failed one electrical item::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_col0.u_macro/A_DOUT[25]
         66.89 fF (at most 64)

Its global-route estimate of that net was 46.94 fF, 42% low, and three more
SRAM data outputs read 13% to 25% more load routed than estimated. The
repair had 20% of load margin, which covers an error of 25%. Run 18 repairs
load with 35% to spare (``CAP_MARGIN``), which covers 54%, and passed every
item of ``signoff run --only lock,rebuilt,function,timing,layout,project``
with ``--record``. DRC and LVS of run 17 passed (0 markers, LVS clean).

Against release 1.0
-------------------

Figures of run 7 (1.0) are on revision 0.1.3 except where marked. Those of
1.1 come from run 18, whose layout the clean checkout of run 19 rebuilt.

==============================  =========================  =========================
Figure                          1.0 (run 7)                1.1 (run 18)
==============================  =========================  =========================
cell Liberty                    0.1.3                      0.1.4
hold buffers                    847 (652 after the tree,   66 (66 after the tree,
                                195 at global route)       0 at global route, 0 in
                                                           the routed stage)
long-wire buffers               none                       588
placed cells                    43,246                     42,947
utilization after repair        61.04%                     60.88%
cell area                       767,279 um2                762,904 um2
wire length                     2.336 m                    2.567 m
scan hop distance               130 mm                     369 mm
setup, func, slow               +1.249 ns (+1.210 on       +1.093 ns
                                0.1.4, run 13)
hold, func and shift, fast      +0.024 ns (-0.016 on       +0.024 ns
                                0.1.4, run 13)
hold, func and shift, slow      +0.089 ns (+0.027 on       +0.188 ns
                                0.1.4)
setup, shift, slow              +26.41 ns                  +26.42 ns
power on the workload, typical  23.68 mW                   23.55 mW
static IR drop                  0.087%                     0.096%
==============================  =========================  =========================

Worst hold slack by class in ns (``make path-classes``), both on revision
0.1.4 with sign-off's parasitics: 1.0 is run 7's layout, 1.1 is run 18's.
The functional classes are timed in mode ``func`` and the scan classes in
mode ``shift``; in both modes the block's worst hold is the same endpoint.

=================================  =====  =========  =========  =========  =========
Class                              Mode   1.0 slow   1.0 fast   1.1 slow   1.1 fast
=================================  =====  =========  =========  =========  =========
column SRAM read to capture        func   +4.734     +1.596     +4.780     +1.622
row SRAM read to capture           func   +5.500     +1.885     +5.746     +1.985
grid SRAM read to capture          func   +5.901     +2.050     +6.146     +2.151
SRAM address inputs                func   +1.203     +0.459     +1.043     +0.380
SRAM data inputs                   func   +0.720     +0.240     +0.487     +0.136
SRAM enable inputs                 func   +1.462     +0.517     +1.228     +0.426
register file read, index to data  func   +1.023     +0.361     +0.968     +0.341
register file data to lanes        func   +0.781     +0.250     +0.711     +0.237
multiplier R4                      func   +0.749     +0.244     +0.753     +0.245
lane R5 horizontal blend           func   +0.817     +0.292     +0.954     +0.349
multiplier R8                      func   +0.872     +0.292     +0.922     +0.320
multiplier R10                     func   +1.152     +0.400     +1.082     +0.392
sequencer load planning            func   +0.724     +0.263     +0.737     +0.268
pixel in                           func   +0.418     +0.122     +0.426     +0.109
pixel out                          func   +0.466     +0.147     +0.499     +0.170
AXI4-Lite in                       func   +0.274     +0.047     +0.188     +0.028
AXI4-Lite out                      func   +0.517     +0.179     +0.496     +0.175
clk to s_axil_aclk                 func   +0.459     +0.034     +0.554     +0.104
s_axil_aclk to clk                 func   +0.464     +0.125     +0.456     +0.096
scan hops                          shift  +0.027     -0.016     +0.297     +0.039
scan out                           shift  +0.422     +0.140     +0.409     +0.133
=================================  =====  =========  =========  =========  =========

Setup fell by 0.16 ns. Run 17, with 20% load margin, had +1.208 ns; the
extra buffers on the SRAM data outputs in run 18 cost the SRAM read paths
0.12 ns, and the grid read is still the worst class. Hold buffers fell from
847 to 66 and the hold-critical scan hops gained 55 ps at the fast corner,
while the long-wire repair added 588 buffers, so the cell count fell by 299.

Release runs
------------

Run 19 is ``make signoff`` in a clean checkout of commit a7ef5e6, with the
flow on 6 threads (``NUM_CORES``). It rebuilt every stage; the routed
database and all six committed views came out byte for byte equal to run
18's, and the routed hold stage found nothing to repair. It took 3,725 s::

    SIGNOFF PASS monreale_dmc: 31 passed; not applicable: frozen, levels, faults

Every own check of ``make signoff`` passed: read-ports, no-tm2, the scan
trace and the shift of all eight chains, check-floorplan, check-abstract,
integrator-rails, sdc-readback (8 of 8), path-classes, integration-figures,
lane-cells, chip-pin-route and its fault, pin-lock and its fault,
lib-revisions, rc-correlation and slew-report. Their reports are the files
under runs/ that this release commits.

Run 20 is ``signoff run signoff/monreale_dmc.toml --release`` on run 19's
build, started once run 19's views were written, and took 878 s::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS monreale_dmc: 31 passed; not applicable: frozen, levels, faults

Its report gives ``release`` true and nothing left out.

Not checked
-----------

* The scan order's 20 ps step was not varied, and its wire cost not traded
  against hold buffers.
* The typical corner is not in rc-correlation, sdc-readback or path-classes.
* The repair path of the routed hold stage ran once, on run 14, outside the
  flow. No release run has needed it.
