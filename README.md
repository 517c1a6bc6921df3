# Monreale-DMC

Monreale-DMC is the line-mura and data-line compensator of a 4K LCD timing
controller. One block corrects one 960-column quarter of a 3840x2160, 60 Hz
panel. It takes two 30-bit RGB pixels a cycle on a 64-bit AXI4-Stream link,
adds a correction built from row and column profiles and a bilinear residual
grid, interpolated between five gray knots and scaled by the gain of each
source-driver channel, and returns every beat exactly 12 cycles later. The
tables are loaded over AXI4-Lite. The block is hardened flat in IHP SG13G2
at 106 MHz with six SRAM macros.

![Routed layout](runs/layout.png)

**Status: release 1.1, signed off.** The figures below come from commit
a7ef5e6. A clean checkout of it rebuilt every stage with
`make signoff` (run 19), which ended `SIGNOFF PASS` with every own check
passing, and `signoff run signoff/monreale_dmc.toml --release` then ended
`SIGNOFF PASS` as a release with nothing open (run 20,
runs/08-release-1.1.rst). The read-port report of that routed database is
runs/read_ports.txt. The hand-off views are built by `make views` and
described in doc/integration.rst. The abstract, the timing models, the
hand-off SDCs and the scan chain order are committed in views/.

## Changes from release 1.0

- The flow, sign-off and the timing models read the kit's standard-cell
  Liberty, revision 0.1.4, in place of the flow's copy of 0.1.3. On 1.0's
  layout, 0.1.4 turned four scan hops into hold misses of up to 16 ps at the
  fast corner (runs/lib_revisions.txt).
- The flow's wire estimate is fitted per corner to sign-off's extraction
  (flow/layer_rc.tcl, runs/rc_correlation.txt), and the hold margin is
  0.03 ns in place of 0.1 ns.
- The scan chains keep each clock-gate group together and run from late to
  early clock arrival, so that hops no longer capture on a later clock.
- A routed hold-repair stage times the layout as sign-off does and repairs
  any endpoint under 0.01 ns. The released layout needed none.
- A second repair splits every net over 500 um, and SRAM output loads are
  repaired with 35% to spare.
- The abstract clears every signal pin in its layer's obstruction, the chip's
  router reaches all 270 pins with no marker (`make chip-pin-route`), and
  every pin stays where 1.0 put it (`make pin-lock`).

## Targets and results

Figures of 1.1 come from sign-off of run 18's routed database, which run 19
rebuilt from a clean checkout, and those of 1.0 from run 7 (cell Liberty
0.1.3), unless the row names another source.

| Target | Specification | 1.1 | 1.0 |
|---|---|---|---|
| Core clock, setup | 9.43 ns (106 MHz) at slow_1p08V_125C, 5% OCV, 280 ps | +1.093 ns worst slack, func | +1.249 ns |
| Hold | 50 ps uncertainty, slow and fast corners | +0.024 ns (fast), +0.188 ns (slow) | +0.024 ns, +0.089 ns (-0.016 ns on 0.1.4) |
| Hold buffers | | 66 | 847 |
| Register clock | 18.86 ns (53 MHz), related to the core clock | timed with the core clock, met | met |
| Scan shift | 25 MHz on both clocks | setup +26.42 ns, hold +0.024 ns | +26.41 ns, +0.024 ns |
| Pixel input, output | 3.8 ns, 4.7 ns outside the block | met (sign-off `sdc` and `slack`) | met |
| AXI4-Lite input, output | 9.4 ns outside the block | met (sign-off `sdc` and `slack`) | met |
| Throughput | 212 Mpixel/s, two pixels a cycle | 212.09 Mpixel/s (bench `workload`) | 212.09 |
| Latency | fixed, at most 12 cycles | 12 cycles in every case (bench) | 12 |
| Utilization | 56% at the start of placement | 56.00% at placement (check-floorplan), 60.88% final | 56.00%, 61.04% |
| Outline | rectangle, 1.3:1 wide | die 1886.88 x 1451.52 um (1.2999:1), core 1866.72 x 1428.84 um | same |
| Die area | at most 2,738,845 um2 (fixed at RTL freeze) | 2,738,844 um2 (sign-off goal) | same |
| Placed cells | about 31,000 (first estimate, corrected), KNOTS 3 to 5 | 42,947 placed, 37,073 synthesized, KNOTS = 5 | 43,246 |
| Edges | pixel in west, out east, AXI4-Lite, clocks, scan north | 136 north, 67 west, 67 east, at 1.0's positions | same |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | sign-off `routing`; `make no-tm2`: no TopMetal2 shape | same |
| Static IR drop | within 3% per rail | 0.096% (1.15 mV) | 0.087% |
| Slew | Liberty limits | highest ratio 0.806, a clock-gate enable net of 386 um (runs/slew_report.txt) | 0.887 on 0.1.4 |
| Read ports | report each port's worst slack and the register file's share | read +2.93 to +3.43 ns, to the lanes +2.27 to +3.00 ns, 16.77% of cell area (runs/read_ports.txt) | +2.54 to +3.57 ns, 16.32% |
| Hand-off views | GDS, LEF, netlist, constraints, slow and fast timing models | `make views`; LEF, models, SDCs and scan chains committed in views/ and compared by sign-off | same |
| Chip routes to pins | | 270 of 270 routed, 0 access failures, 0 markers | pins under their layer's obstruction |
| DRC, LVS | no marker, clean | 0 markers, LVS clean | same |
| Power | | 23.55 mW on the workload (typical corner) | 23.68 mW |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.64%, 99.54%; 29 of 30, 20 of 20 | same |

## Status

The block meets every target of the specification. The plan's first
estimate of about 31,000 placed cells did not hold and is corrected to the
measured count (42,947 in 1.1). The lanes synthesize to about 15,000 cells
each against 11,000 planned, two thirds of them in multipliers and blends
(doc/plan.rst, Size; runs/lane_cells.txt). `KNOTS` is 5, whose predicted
placed count was nearest (runs/01-trial-synthesis.rst,
runs/02-trial-placement.rst). The sign-off ceiling of 62,000 cells holds.

At `KNOTS` = 5 the grid fields fill bits 19:0, so the register file holds
20 bits an entry rather than the 24 of the plan. It is still a 32-entry file
in standard cells with eight read ports and one write port.

What stays open:

- One mutant survives sign-off's mutants check: an inverted clock at one
  register-file entry's gate, which only changes a read in the same cycle as
  a write of that entry. A checker bound to the register file catches it in
  `make bench` (`bench-regfile-fault`), but sign-off's bench may not reach
  inside the design, and at the ports the change falls inside the window
  that the specification leaves free (doc/verification.rst).
- Capture mode is not a timing mode, so the reset bypass through
  `test_mode` is not timed. The bench runs the design at `KNOTS` = 5 only,
  and the other values are only built and linted (`make param-check`).
- The scan order by clock arrival lengthens the scan hops from 130 mm to
  369 mm and the total wire by about 10%. A coarser step was not tried.
- The routed hold-repair stage has repaired a layout only in a trial (run 14
  with a 0.06 ns margin). It routes every signal wire again when it acts,
  which took 27 minutes there.
- The wire estimate was fitted on run 7. On the released layout it reads
  fast-corner hold 5.6 ps optimistic on average, but one endpoint in twenty
  more than 46 ps optimistic (runs/rc_correlation.txt); the routed stage
  is the backstop.
- The hand-off SDCs keep the slow corner's reference register at the fast
  corner, where port setup then differs from sign-off's by up to 31 ps.
- Metal density is not checked (the block has no metal fill), and the
  typical corner is not in rc-correlation, sdc-readback or path-classes.

No item is pending, and no locked limit was found to misstate the
requirements.

RTL freeze: the RTL of commit d271261 is frozen. Any later change to rtl/
needs a reason from a report, a review finding or a failing test.

## Documents

| Document | Content |
|---|---|
| doc/interface.rst | ports, pixel format, correction arithmetic, tables, registers, resets |
| doc/plan.rst | units, pipeline, internal interfaces, clocks, budgets, floorplan |
| doc/design_review.rst | faults found in the plan, their fixes and the tests that cover them |
| doc/verification.rst | testbench runs, coverage, mutants, own checks and what is not covered |
| doc/integration.rst | what the chip provides and expects around the block |
| runs/ | run table, records of the runs that decided something, the read-port report, worst paths by class, lane cells, integration figures, Liberty revisions, wire-estimate correlation, slew and net lengths |
| views/ | the committed hand-off views (abstract, timing models, SDCs, scan chains) |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout, ImageMagick (for the layout picture only) and the
IHP SG13G2 kit with its SRAM macros (`PDK_ROOT`, default /opt/pdk).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's function group (design, bench, coverage, mutants), `make bench` with the register file checker and its fault, the four-state, parameter and TopMetal2 checks, the flow through global placement with its gate, the floorplan, scan, scan-chain, abstract and read-port checks on the placed database, the chip rails, pin positions and chip pin routes over the committed abstract, and `signoff run --early` |
| `make bench` | every testbench run in Verilator, with the register file checker |
| `make place` | synthesis, floorplan, scan, power grid and placement |
| `make final` | the flow to GDS |
| `make views` | GDS, LEF, Liberty (slow and fast), netlist, SPEF, hand-off SDCs and scan chains in build/views |
| `make signoff` | every stage from a clean checkout, the views, `signoff run`, the project's own checks and the reports under runs/ |
| `make picture`, `make unit-picture` | the routed layout and the placement by unit, as PNG under runs/ |

`make ci` is what CI runs (.ci/run), in about 17 minutes. `make signoff`
takes about 55 minutes, with the flow on 6 threads. `build/` is a work folder and is not
committed.
