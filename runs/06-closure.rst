Closure at the frozen outline
=============================

The specification's limits gained the outline at RTL freeze, as the goal
``die_area_um2`` of at most 2,738,845 um2. Run 8 is the whole sign-off of
run 7's routed database (RTL d271261) under that lock, with nothing else
changed. It passed every check, and the die measures 2,738,844 um2::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS monreale_dmc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run 10 repeats it with ``--record`` once the views were committed and the
bench had gained the ``grid_collision`` run (see below).

Worst paths by class
--------------------

``make path-classes`` times 6_final.odb with sign-off's parasitics, one
OpenROAD session for each mode and corner, and writes runs/paths.txt. Each
session reads the layout, the SPEF and the mode's SDC as sign-off does, and
fails unless its worst slacks equal sign-off's. All eight agree to the last
digit. The first attempt read a hold of -0.042 ns at the slow corner,
because 1,686 tree buffers under flattened modules carry an escaped slash
in the database and a plain one in the SPEF. The script now unescapes those
names before it reads the SPEF.

The five worst setup paths are all grid SRAM reads, from +1.249 to
+1.472 ns::

    +1.249  u_grid.u_macro/A_DOUT[17] -> u_sequencer/grid_capture[17]$_DFF_P_/D
    +1.344  u_grid.u_macro/A_DOUT[17] -> u_axil/u_engine.u_capture_grid.data_out[17]$_DFF_P_/D
    +1.347  u_grid.u_macro/A_DOUT[2] -> u_sequencer/grid_capture[2]$_DFF_P_/D

The five worst hold paths are the same in ``func`` and ``shift``, all scan
hops into ``SCD`` pins. The ``SCD`` checks of the flip-flop have no
condition on ``SCE``, so ``func`` times them too::

    +0.024  u_lane1/r4_vertical[0][12]$_DFF_P_/Q -> u_regfile/g_entry[9].value[3]$_DFF_P_/SCD
    +0.030  u_lane1/r4_pixel[9]$_DFF_P_/Q -> u_sequencer/shift_copy[14]$_SDFF_PN0_/SCD
    +0.034  u_lane0/r4_vertical[0][1]$_DFF_P_/Q -> u_regfile/g_port[0].index[2]$_DFF_P_/SCD

===================================  =====================  ==========  ==========
Class                                Trial placement (ns)   Setup (ns)  Hold (ns)
===================================  =====================  ==========  ==========
column SRAM read to capture          +1.52, +1.64           +1.767      +1.627
row SRAM read to capture             +0.31 to +0.90         +1.636      +1.914
grid SRAM read to capture            +0.31 to +0.90         +1.249      +2.082
SRAM address, data, enable inputs    not classed            +2.963      +0.268
register file, index to data         +3.42                  +2.541      +0.397
register file data to lanes          +2.90                  +1.758      +0.296
multiplier R4                        +2.06                  +3.381      +0.286
multiplier R8                        +2.71                  +2.791      +0.340
multiplier R10                       +2.69                  +2.420      +0.441
lane R5 horizontal blend             -1.53                  +1.597      +0.341
sequencer load planning              -1.37                  +3.671      +0.270
pixel in                             +3.21                  +2.039      +0.163
pixel out                            +3.60                  +3.133      +0.146
AXI4-Lite in                         +3.51                  +6.805      +0.076
AXI4-Lite out                        +6.75                  +6.962      +0.182
``clk`` to ``s_axil_aclk``           not classed            +3.992      +0.072
``s_axil_aclk`` to ``clk``           not classed            +1.663      +0.159
scan hops (``shift``)                not classed            +28.056     +0.024
===================================  =====================  ==========  ==========

Setup is at slow_1p08V_125C in ``func``, hold the worst of both corners.
The trial column is the third placement's, with ideal clocks and before the
RTL fix of d271261. Its +3.51 ns for AXI4-Lite in was the 4 ns bound on
``s_axil_aresetn`` (+3.50 ns on the routed block), which the routed class
leaves out. runs/paths.txt gives each class's worst path and its number of
endpoints.

The grid read has the least margin. The macro's clock arrives at 1.157 ns
and ``A_DOUT[17]`` at 8.823 ns, and four ``sg13g2_buf_4`` then take
0.83 ns to ``u_sequencer/grid_capture[17]``, which is placed about 870 um
from the pin. The plan wants the capture registers at the pin edge, and a
register within 150 um of its pin sees under 0.01 ns of transport. The next
step on this class is a flow step after global placement that moves the 52
grid capture registers of the sequencer and the engine to the pin edge of
``u_grid`` and legalizes them. The paths behind them have +4.83 and +5.52 ns
to give. Placement regions cannot serve, since they made global placement
diverge. This was not tried, because the block meets setup with 1.249 ns.

Placement by unit
-----------------

``make unit-picture`` draws runs/placement_units.png, and doc/plan.rst
(Floorplan, Placement) reads it against the data flow. Lane 0 fills the
southern half of the channel and lane 1 the northern half, with the
register file on the centre line between them. The row and grid capture
registers are not at their pin edges. They lie 540 to 890 um from
``u_row2`` and ``u_grid``, which costs about 0.8 ns on the grid reads and
0.45 ns on the ``u_row2`` reads.

Lane size and the outline
-------------------------

``make lane-cells`` splits lane 0's 14,984 placed cells by function
(runs/lane_cells.txt). Multipliers and blends take 10,078 cells. The lane
already holds 15,230 cells after synthesis, so the difference from the
11,000 planned lies in the arithmetic and not in scan or repair. The
outline was re-derived from run 7's placement (632,763 um2 by the count of
``make check-floorplan``, 56.00%). It gives the same 378 rows and 3,889
sites as the earlier derivation from 629,874 um2, and doc/plan.rst,
flow/config.mk and the README now state it that way.

Surviving mutant
----------------

The plan's rule for the register file, that a read in the cycle of a write
to its entry returns the old word, is now held by a checker bound to
``dmc_grid_regfile`` (tb/dmc_regfile_checker.sv). The bench run
``grid_collision`` rewrites grid node rows 0 and 1 node by node while the
lanes read them, and counts 128 reads that meet a write of their entry, on
all 32 entries. ``make bench-regfile-fault`` applies the mutant's fault to a
copy of the RTL, and the checker stops the run at the first such read of
entry 7.

Sign-off's mutants check cannot use the checker. Its bench may not reach
inside the design, and its ``design`` check failed with the ``bind`` listed
in design.json (``fail bench/inside: ... bind dmc_grid_regfile``). Its
mutants also run in a flattened netlist of the top, where no
``dmc_grid_regfile`` is left to bind to. At the ports ``grid_collision``
passes on mutant 11, because a table write meets a read only inside the
window that the specification leaves free. Mutants stay at 29 of 30 and 20
of 20, and mutant 11 is a listed survivor.

Run 9: more hold margin, not kept
---------------------------------

Sign-off reads the standard-cell Liberty installed with the flow (revision
0.1.3). With the kit's revision 0.1.4, run 7 misses hold at
fast_1p32V_m40C on four scan hops, by up to 16 ps. Run 9 rebuilt run 7 from
the clock tree with ``HOLD_SLACK_MARGIN`` = 0.15 instead of 0.1, to see
whether the block could carry both revisions. Its sign-off was run for the
timing groups only::

    FAIL  electrical   17 of 19 items passed, 46 s
        fail slew/func/slow_1p08V_125C: 2 pins over; worst u_lane0/r5_horizontal[0][62]$_DFF_P_/D 2.828 ns (at most 2.507), u_lane0/_19130_/X 2.824 ns (at most 2.507)
    PASS  slack        30 of 30 items passed, 46 s

============================  =============  =============
Figure                        run 7          run 9
============================  =============  =============
hold margin of the flow       0.10 ns        0.15 ns
hold buffers (tree, route)    652, 195       1,557, 11
setup, func, slow (ns)        +1.249         +1.253
hold, fast, rev 0.1.3 (ns)    +0.024         +0.039
hold, fast, rev 0.1.4         4 misses,      none missed
                              -0.016 ns
electrical                    pass           2 slew misses
============================  =============  =============

The slew miss is on a net of 855 um from an ``sg13g2_xor2_1`` at the east
end of lane 0 to ``r5_horizontal[0][62]`` at its west end. Run 7 has the
same net, placed the same, with 2.04 ns of slew against the limit of
2.507 ns. Why run 9 reads 0.8 ns more on it was not traced. Run 9 was not kept: it doubles the hold
buffers for 15 ps, and it would need its own repair of that net. The
block stays on run 7, and doc/integration.rst tells the chip to time it
with revision 0.1.3. The net is a weakness of run 7 as well, at 81% of the
slew limit.

Run 10
------

Run 10 is the whole sign-off of run 7's database with ``--record``, after
the views had been committed under views/ and named in ``[[rebuilt]]``
entries, and the bench had gained ``grid_collision``. It took 21 minutes,
and it wrote the same 15 figures to runs/signoff.csv::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  gatesim      20 of 20 items passed, 513 s
    PASS  drc          3 of 3 items passed, 1273 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS monreale_dmc: 30 passed; not applicable: frozen, levels, faults, record

Not run
-------

The typical corner was not read by path-classes. The move of the capture
registers was not tried. Lane 1 was split by function only as a trial of
the script.
