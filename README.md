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

**Status: release 1.8, revision 3 in the metal layers of both layouts,
filled and signed off on the filled GDS; the 120 MHz grade's clock network
still misses its 7.1 mW limit on the fill's upper bound.** Revision 3
clears `s_axil_bvalid`, `s_axil_rvalid` and the output stream's
`m_axis_tvalid`, `m_axis_tuser` and `m_axis_tlast` straight from their reset
pins, as the AXI and AXI4-Stream reset rules ask (doc/interface.rst, Resets).
Up to release 1.7 they followed the pin only at the third edge of their
clock. The five registers take the pin at their `RESET_B` and keep the
synchronized reset, which holds them at the first two edges after release,
so the release needs no timing against the clock. Every other register keeps
its retimed reset. The change is wired on spare buffers in Metal1 to Metal3
of release 1.5's layout (106 MHz) and of the 120 MHz grade's, with no cell
added, removed, resized or moved, and both are filled again (`make fill`,
`make grade-fill`). `ID` stays 0x02. The figures below name their runs, and
runs/15-release-1.8.rst gives the record.

Release 1.8 is commit 44b71b0, at which `signoff run --release` ended
`SIGNOFF PASS` as a release for signoff/monreale_dmc.toml (32 checks, 27 min
15 s) and signoff/monreale_dmc_120.toml (32 checks, `frozen` now among them,
27 min 59 s), on both layouts rebuilt from the committed files in a clean
checkout on a new machine (runs 67 and 68), and `.ci/run` passed on a clean
checkout (run 68); the commits after it add records only. Its layouts and
views are those of c5d767a, where the release runs had passed (run 65), but
CI stopped there at two own checks that revision 3 had broken, the fault
case of `make xcheck` and the lint of `make param-check` (run 66), and two
own reports of the grade failed on revision 3, `grade-fill-abstract` and
`lane-cells` (run 68). A clean checkout of 734db33, which differs from the
release by the sign-off record and a report fix of the capture test, ran
`make signoff` and `make signoff-grade` (run 64). There every sign-off
check passed but the record, which c5d767a renews: the reset pins' 4 ns
bound now covers 18 endpoints against 8, the ten new ones being the clears'
recovery checks. DRC with the kit's extra rules and LVS passed on both
filled GDS files, and both density runs found only TM2.c open. `make
signoff` signs off the filled 106 MHz layout, its density and release 1.3
from a clean checkout, and `make signoff-grade` the filled grade and its
density.

Release 1.7 added Activ and Metal1 to TopMetal1 fill to both layouts of
revision 2, in the GDS alone (`make fill`, `make grade-fill`;
runs/14-release-1.7.rst). OpenROAD's extractor does not see fill, so the
project extracts each layout again with the fill grounded, an upper bound on
every net's capacitance, and reports timing and power at both bounds (Fill
in release 1.7, below). Release 1.7 is commit dd4241e (run 60).

Release 1.6 adds a 120 MHz grade of the same function beside release 1.5,
laid out again from revision 2's synthesis in its own flow variant
(`grade_120`) on the same outline, pins, margins and budgets. Release 1.6 is
commit b063283, at which `signoff run signoff/monreale_dmc_120.toml
--release` ended `SIGNOFF PASS` as a release (run 51). The picture above is
release 1.5, and runs/grade_120/layout.png is the grade.

Release 1.5 times the scan test's capture cycle as a third mode, `capture`,
beside `func` and `shift`, on the layout of release 1.4. Its first timing
found hold misses of 16 ps at both reset synchronizers, which two spare
buffers fix in the metal layers (Metal1 to Metal4 and Via1 to Via3; Via4,
Metal5 and every layer below Metal1 are as released in 1.4). The function
stays revision 2 (`ID[7:0]` 0x02). Release 1.5 is commit 24999c6, at which
its release run ran (run 45); the commits after it add records only. A clean
checkout ran `make signoff` to `SIGNOFF PASS` for release 1.5 with three
modes and for release 1.3, with every own check passing (run 44), and
`signoff run signoff/monreale_dmc.toml --release` then ended `SIGNOFF PASS`
as a release (runs/12-release-1.5.rst). Release 1.4 is commit 0023a5a, release 1.3
commit 3155504, release 1.2 commit 6e9b1ac, release 1.1 commit e7f1834 and
release 1.0 commit c7baaa5. Release 1.3 keeps its own sign-off
configuration, signoff/monreale_dmc_1_3.toml, with two modes, which passes
on the same base, and `make base-digest` holds that base to release 1.3's
digest. The read-port report of the routed database is runs/read_ports.txt
(runs/grade_120/read_ports.txt for the grade).
The hand-off views are built by `make views` (`make grade-views`) and described in
doc/integration.rst. The abstract, the timing models, the three hand-off
SDCs and the scan chain order are committed in views/ (views/grade_120/).

## Changes in release 1.8

- The locked testbench now fails when BVALID or RVALID is high while
  `s_axil_aresetn` is low, or TVALID while `rst_n` is low, and counts the
  output beats due after `rst_n` falls as lost. On revision 2's RTL its runs
  `resets`, `dr1`, `dr2_dr3` and `unlocked` fail (run 61); on revision 3 all
  eleven pass.
- RTL: the five valid registers take an asynchronous clear from their pin
  (doc/plan.rst, Resets). In function the 4 ns bound from each reset pin now
  covers the clears' recovery check, and the hold exception drops their
  removal, since `make reset-release` proves on each final netlist that
  their `D` is 0 while the synchronizer's second stage is 0. In `capture`
  both checks are timed from the tester's window.
- Layout: `eco/revision3.tcl` and `eco/revision3_120.tcl` move the five
  `RESET_B` pins from their tie nets to the pins' input buffers, through
  three spare buffers to lane 0 and one to BVALID on release 1.5 (four and
  one on the grade). They run in flow variants `rev3` and `grade_120_rev3`
  (doc/plan.rst, Revision 3). With Metal4 guides the grade's first run left
  two antenna violations (run 62), so the nets are routed on Metal1 to
  Metal3.
- Sources: revision 2's files are kept as `eco/revision3.patch` and rebuilt
  by `make rev2-sources` against `eco/revision2.sha256`; revision 1's are
  rebuilt from them by undoing `eco/revision2.patch`. The base, revision 2,
  the capture fix and the grade's own layout are built from those copies,
  with their stage hashes unchanged. The base, rebuilt on a new machine from
  the committed files, equals release 1.3 byte for byte (`make
  base-digest`, run 61).
- Sign-off: the reset crossing in function moves from the shared settings
  into each configuration; the revision-3 ones list the clears first, with
  their reason. The grade's configuration gains a `[frozen]` table against
  its own routed layout (Via4 and above unchanged).
- New own checks: `make reset-release` (fails on release 1.5's netlist,
  whose clears are tied high), `make bench-reset-outputs` with four
  mutants, `make rev2-sources-fault`, `make grade-mask-diff`.
- doc/interface.rst states nine rules that it left open: when a read of
  `STATUS` and `POSITION` samples the core, unnamed bits, the unlisted
  address ranges, a first TUSER in mid-line, `POSITION` while unlocked, the
  arrival of a table access at the core, the start of the 1,024-cycle
  timeout, low-half column writes during a core reset, and the 528-cycle
  bound on an access.
- Review: DR-59 (the fault) and DR-60 to DR-65 (the choices of the mend).

## Changes in release 1.7

- A probe ran the kit's density deck on both unfilled layouts (run 52):
  Activ 33.1% against 35%, Metal1 to Metal5 12.4% to 27.8% against 35%,
  their 800 um windows down to 6.3% against 25%, TopMetal1 4.2% against 25%
  and TopMetal2 0%.
- `make fill` and `make grade-fill` draw the fill into the routed GDS, in the
  top cell on datatype 22, at the kit's minimum filler spaces (0.42 um on
  Activ and Metal1 to Metal5, 3 um on TopMetal1). The fill stays inside the
  abstract's obstructions, 5 um from every signal pin, off Metal1 to Metal4
  over the SRAMs, 3 um from clock wires with their footprint sized by 2 um
  kept on every other layer, and 1.5 um from SRAM read nets, the nets of
  setup paths under 1.0 ns and the clock-gate enables. A window still under
  26% is filled again nearer the clocks in three steps. Activ fill lies only
  outside the cells, where about 100,000 um2 of the die is free, and GatPoly,
  which passes at 23.9% unfilled, gets none of it (doc/plan.rst, Fill).
- Release 1.5's front-end fill is computed from release 1.3's base alone, and
  `make fill-mask-diff` shows that the base with the same front-end fill
  differs from filled release 1.5 in metal and via layers only.
- The project's own extraction grounds the fill as an upper bound (`make
  rcx-fill-case` shows that OpenROAD's extractor ignores fill in the
  database and sees it grounded). `make fill-timing`, `fill-power`,
  `fill-capacitance` and `fill-reports` (and their `grade-` versions) give
  setup and hold in every mode and corner, the power split, the capacitance
  added by net class and the path classes, slews, read ports and clock
  arrivals with the fill. Their control extraction equals sign-off's SPEF,
  slack and clock power.
- The slow timing models and SPEF take the fill grounded, the fast ones leave
  it out, so the slow models and the three hand-off SDCs of each layout are
  rebuilt. The abstracts are unchanged byte for byte. `make fill-abstract`
  holds the fill inside the abstract's obstructions.
- A fresh review of the fill plan gave three high, four medium and two low
  findings (doc/design_review.rst, DR-50 to DR-58), all taken into the fill
  before its first recorded run.

## Fill in release 1.7

Densities are those of the kit's deck in the density sign-off (run 59). The
window columns give the lowest 800 um window, from `make fill`'s own report
(copied to runs/fill/density.txt and runs/grade_120/fill/density.txt).

| Layer (limits) | 1.5 before | 1.5 filled | lowest window | grade before | grade filled | lowest window |
|---|---|---|---|---|---|---|
| Activ (35 to 55%, windows 25 to 65%) | 33.10% | 35.31% | 35.02% | 33.14% | 35.35% | 34.79% |
| GatPoly (at least 15%) | 23.90% | 23.90% | | 23.88% | 23.88% | |
| Metal1 (35 to 60%, windows 25 to 75%) | 27.79% | 36.26% | 33.60% | 27.84% | 36.22% | 33.65% |
| Metal2 | 16.48% | 37.41% | 26.24% | 16.60% | 36.47% | 25.48% |
| Metal3 | 19.80% | 39.19% | 25.96% | 20.15% | 38.39% | 25.45% |
| Metal4 | 18.63% | 42.92% | 26.24% | 19.34% | 42.04% | 29.52% |
| Metal5 | 12.39% | 50.53% | 33.92% | 13.08% | 49.34% | 31.57% |
| TopMetal1 (25 to 70%) | 4.25% | 28.23% | | 4.25% | 27.68% | |
| TopMetal2 (25 to 70%) | 0% | 0%, TM2.c pending | | 0% | 0%, TM2.c pending | |

Timing with the fill (`make fill-timing`, `make grade-fill-timing`): worst
slack at the lower bound (sign-off's, without fill) and at the upper bound
(fill grounded), no endpoint failing anywhere.

| Mode, check, corner | 1.5 without | 1.5 fill grounded | grade without | grade fill grounded |
|---|---|---|---|---|
| func setup, slow | +0.941 ns | +0.937 ns | +0.220 ns | +0.167 ns |
| func setup, typ | +3.353 ns | +3.308 ns | +2.608 ns | +2.535 ns |
| func setup, fast | +3.603 ns | +3.578 ns | +2.940 ns | +2.904 ns |
| func hold, slow | +0.178 ns | +0.176 ns | +0.166 ns | +0.170 ns |
| func hold, typ | +0.081 ns | +0.079 ns | +0.081 ns | +0.083 ns |
| func hold, fast | +0.033 ns | +0.034 ns | +0.032 ns | +0.034 ns |
| shift setup slow, hold fast | +26.88, +0.033 ns | +26.77, +0.034 ns | +26.97, +0.032 ns | +26.85, +0.034 ns |
| capture setup slow, hold fast | +23.44, +0.033 ns | +23.18, +0.034 ns | +23.08, +0.032 ns | +22.81, +0.034 ns |

Capacitance added by the grounded fill at typ_1p20V_25C (`make
fill-capacitance`):

| Net class | 1.5 nets | 1.5 added | grade nets | grade added |
|---|---|---|---|---|
| clock network | 1,465 | 1,278 fF, 2.95% | 1,540 | 1,485 fF, 3.23% |
| SRAM read (macro outputs) | 256 | 237 fF, 6.15% | 256 | 25 fF, 1.28% |
| other signal nets | 41,262 | 23,448 fF, 6.42% | 41,239 | 25,944 fF, 6.28% |

Power on the workload at typ_1p20V_25C (`make fill-power`, `make
grade-fill-power`): sign-off's figure without fill, and the same with the
power that the grounded fill adds in the project's own sessions (their
control reads up to 1% under sign-off's total, since 1.6% of the pins carry
no workload activity there).

| Group | 1.5 without | 1.5 fill grounded | grade without | grade fill grounded | limit (grade) |
|---|---|---|---|---|---|
| clock network | 5.973 mW | 6.037 mW | 7.098 mW | **7.186 mW** | 7.1 mW |
| registers | 8.223 mW | 8.259 mW | 9.353 mW | 9.399 mW | |
| combinational logic | 2.655 mW | 2.705 mW | 2.969 mW | 3.019 mW | |
| SRAM macros | 1.364 mW | 1.364 mW | 1.539 mW | 1.539 mW | |
| total | 18.215 mW | 18.366 mW | 20.958 mW | 21.142 mW | 21.6 mW |

The grade's clock network is over its limit on the bound by 86 uW (Still
open, below). Its fill adds 1,485 fF to the clock nets, 3.2%, where 30 fF
would have been allowed.

## Changes in release 1.6

- A probe timed release 1.5's layout with the grade's constraints: setup
  missed by 0.156 ns on 10 grid SRAM reads, all set by the wire from the
  macro to capture registers 630 to 950 um away (runs/grade_120/probe_paths.txt).
- The grade places every register that takes an SRAM's read data from its
  pins in the rows along that macro's pin edge (flow/capture_place.tcl,
  before the first repair), with the table-read banks' clock gates beside
  their registers, and puts a delay cell in front of each reset
  synchronizer's first stage (flow/reset_hold.tcl), which holds capture-mode
  hold there in any layout. The SRAMs keep release 1.5's early clock branch.
- The grade's functional SDC, constraints/grade_120/func.sdc, and its
  sign-off settings are generated from release 1.5's, and `make
  grade-sources-check` fails where the SDC differs in anything but the two
  periods. Shift and capture keep release 1.5's SDC files.
- A fresh review of the grade's plan gave three medium and four low findings
  (doc/design_review.rst, DR-43 to DR-49), fixed before the first placement.
- `make path-classes` splits each class's worst setup path into clock
  arrivals, start, repeaters and logic, and has three new classes (SRAM
  captures to the next stage, the lanes' R4 knot fraction, the register
  file's clock-gate enables). `make capture-distance` reports each capture
  register's distance from its pin in both layouts and fails the grade above
  80 um (250 um behind a multiplexer). `make grade-pin-compare` compares the
  grade's abstract with release 1.5's pin by pin. The grade's clock-power
  report fails above 7.1 mW.

## 120 MHz grade against release 1.5

Figures of the grade come from its sign-off (run 47) and its own reports in
runs/grade_120/; those of release 1.5 from run 44, and for the path classes
at 120 MHz from the probe of release 1.5's layout (run 46).

| Sign-off | 1.5, 106 MHz | grade, 120 MHz |
|---|---|---|
| `clk`, `s_axil_aclk` | 9.43 ns, 18.86 ns | 8.333 ns, 16.666 ns |
| setup, func, slow / typ / fast | +0.941 / +3.353 / +3.603 ns | +0.220 / +2.608 / +2.940 ns |
| hold, func, slow / typ / fast | +0.178 / +0.081 / +0.033 ns | +0.166 / +0.081 / +0.032 ns |
| shift, setup slow, hold fast | +26.88 ns, +0.033 ns | +26.97 ns, +0.032 ns |
| capture, setup slow, hold fast | +23.44 ns, +0.033 ns | +23.08 ns, +0.032 ns |
| throughput, latency (bench) | 212.09 Mpixel/s, 12 cycles | 240.01 Mpixel/s, 12 cycles |

| Class, setup at slow_1p08V_125C (`make path-classes`) | 1.5's layout at 120 MHz | grade |
|---|---|---|
| grid SRAM read to capture | -0.156 ns | +0.992 ns |
| row SRAM read to capture | +0.034 ns | +0.869 ns |
| column SRAM read to capture | +0.408 ns | +1.194 ns |
| SRAM captures to the next stage | +2.137 ns | +2.224 ns |
| SRAM address inputs | +2.166 ns | +1.762 ns |
| register file entry clock gates | +0.770 ns | +0.220 ns |
| lane R5 horizontal blend | +0.249 ns | +0.616 ns |
| capture, reset pins to the synchronizers, hold fast | +0.143 ns (with the 1.5 fix) | +0.227 ns |

| Power on the workload, typ_1p20V_25C | 1.5, 106 MHz | grade, 120 MHz | limit |
|---|---|---|---|
| clock network | 5.973 mW | 7.098 mW | 7.1 mW |
| registers | 8.22 mW | 9.35 mW | |
| combinational logic | 2.65 mW | 2.97 mW | |
| SRAM macros | 1.36 mW | 1.54 mW | |
| total | 18.22 mW | 20.96 mW | 21.6 mW |

| Layout | 1.5 | grade |
|---|---|---|
| placed cells, with 816 spares | 43,237 | 43,343 |
| cell area | 725,045 um2 | 729,030 um2 (+0.55%) |
| utilization at placement, final | 56.00%, 59.46% | 55.97%, 59.61% |
| clock tree cells, mean insertion at slow | 1,463, 2.08 ns | 1,538, 2.20 ns |
| wire | 2.57 m | 2.83 m |
| static IR drop | 0.083% | 0.069% |
| register file share of cell area | 17.61% | 17.58% |
| read capture registers from their SRAM pins | 13 to 954 um | 8 to 66 um |
| table-read captures from their pins | 124 to 998 um | 14 to 68 um, 174 to 228 um behind the column multiplexers |

The grade's clock network meets its limit by 2 uW. Its tree has 47 more
balancing buffers and 17 more repeaters than release 1.5's scaled to
120 MHz, for the six bands of capture registers at the macro edges.

## Changes in release 1.5

- The test procedure is specified (doc/interface.rst, Test): `test_mode`
  high throughout, both clock pins pulsed together at 25 MHz in every cycle,
  every input and both resets changed within 10 ns after the mean clock
  arrival, and the resets driven as data through the `test_mode` bypass in
  the capture cycle. A fresh review of it gave one high, five medium and four
  low findings (doc/design_review.rst, DR-26 to DR-35).
- Mode `capture` (constraints/capture.sdc: `test_mode` 1, `scan_en` 0, tester
  budgets on every port and both resets) is signed off beside `func` and
  `shift` at every corner, with the locked 40 ns capture row. No clock group,
  false path or multicycle path is added: both clocks capture at the same
  edge, so the paths between the domains are single-cycle paths of 40 ns.
- A metal-only stage after revision 2 (eco/capture.tcl, flow variant
  `rev2_capture`) puts a spare `buf_1` of cluster 22 into each reset pin's
  branch to its synchronizer. It routes the five touched nets with guides up
  to Metal3 and lists the six neighbours that the router moved.
- `make scan-capture` loads 16 random patterns through the chains of the
  released netlist, gives one capture cycle (`rst_n` low in one pattern,
  `s_axil_aresetn` low in another), unloads, and compares every flip-flop
  with an independent simulation of the revision-2 synthesis. Its fault
  case swaps two flip-flops of chain 3. CI runs it on the placed base.
- The hand-off SDC `monreale_dmc_capture.sdc` is built by `make views` and
  compared by sign-off. `make path-classes` reports capture by class,
  with the resets as classes of their own, and times `scan_en`, which every
  sign-off mode holds by case analysis, in a session of its own that fails
  on a negative slack. `make sdc-readback` and `make slew-report` take
  capture in.

## Release 1.5 against release 1.4

Figures of 1.5 come from sign-off of the capture stage's layout (run 43) and
`make path-classes` on it; those of 1.4 from sign-off of release 1.4's
layout with the capture mode added (run 41) and from run 36.

| Capture (sign-off) | slow_1p08V_125C | typ_1p20V_25C | fast_1p32V_m40C |
|---|---|---|---|
| setup, 1.5 | +23.438 ns | +26.006 ns | +27.431 ns |
| hold, 1.5 | +0.178 ns | +0.081 ns | +0.033 ns |
| hold, 1.4 | +0.178 ns | -0.000 ns | -0.016 ns |

| Capture by class (1.5, `make path-classes`) | setup, slow | hold, slow | hold, fast | endpoints |
|---|---|---|---|---|
| every path | +23.438 ns | +0.178 ns | +0.033 ns | 9,894 |
| `rst_n` through the bypass (reset assertion and release) | +23.438 ns | +0.502 ns | +0.143 ns | 176 |
| `s_axil_aresetn` through the bypass | +25.159 ns | +0.567 ns | +0.150 ns | 70 |
| reset pins to the synchronizers | +28.350 ns | +0.502 ns | +0.143 ns | 2 |
| clock-gate enables | +27.830 ns | +0.763 ns | +0.251 ns | 70 |
| SRAM inputs | +33.833 ns | +0.535 ns | +0.147 ns | 524 |
| SRAM read data to capture registers | +31.511 ns | +4.926 ns | +1.755 ns | 430 |
| `clk` to `s_axil_aclk` | +35.305 ns | +0.408 ns | +0.033 ns | 39 |
| `s_axil_aclk` to `clk` | +25.159 ns | +0.398 ns | +0.099 ns | 1,415 |
| tester inputs | +26.883 ns | +0.178 ns | +0.034 ns | 154 |
| tester outputs | +27.836 ns | +0.484 ns | +0.166 ns | 110 |
| `scan_en` to scan and clock-gate test enables (own session) | +22.903 ns | +1.192 ns | +0.265 ns | 4,665 |

| Reset in capture (no asynchronous reset pin is driven) | 1.5 | 1.4 |
|---|---|---|
| `RESET_B` pins, all on tie-high cells | 4,642 | 4,642 |
| recovery and removal checks | none | none |
| reset pins to the synchronizers, hold fast | +0.143 ns | -0.016 ns |

| Fix | 1.5 against 1.4 |
|---|---|
| spares used | 2 `buf_1` of cluster 22 (14 of 624 used in all, 610 left) |
| nets routed again | 5: 2 new, 2 input nets that lost a pin, 1 spare tie net (runs/eco_nets_capture.txt) |
| other nets moved by the router | 6, no clock net |
| masks changed | Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4 (runs/mask_diff_capture.txt) |
| masks unchanged | every layer below Metal1, Via4, Metal5, TopVia1 and above |
| capture test | `make scan-capture`: 16 patterns, 73,520 flip-flop values, 0 mismatches; fault case caught |

| Other figures (sign-off) | 1.5 | 1.4 |
|---|---|---|
| worst setup, func, slow | +0.941 ns | +0.941 ns |
| worst hold, func and shift, fast / slow | +0.033 / +0.178 ns | +0.034 / +0.179 ns |
| shift setup, slow | +26.88 ns | +26.88 ns |
| power on the workload, clock network | 18.215 mW, 5.973 mW | 18.215 mW, 5.972 mW |

## Changes in release 1.4

- Revision 2 of the interface: `SHORT_LINE` is set by a TLAST beat with a
  beat index below 479 in a counted line, and `ID[7:0]` reads 0x02
  (doc/interface.rst). The RTL in rtl/ is revision 2. Release 1.3's RTL,
  model and bench are kept as eco/revision2.patch, which `make rev1-sources`
  undoes on a copy in build/rev1, checked against eco/revision1.sha256.
- The bench checks the new bit in a run of its own (`short_line`), a status
  checker bound in `make bench` holds the event over a clear in the same
  cycle, and `make bench-rev2-mutants` catches nine mutants of the new logic
  (doc/verification.rst).
- A metal-only stage (flow/eco_spares.tcl) wires the patch (eco/revision2.tcl)
  into spare cells of the routed base, stitches the used spare flip-flop into
  chain 4, routes only the nets that gained or lost a pin, and puts every
  other wire back from its copy, listing the six that the router moved.
- `make mask-diff` compares the GDS of the base and of revision 2 layer by
  layer (runs/mask_diff.txt), `make eco-nets` lists every net whose wiring
  differs (runs/eco_nets.txt), and `make eco-slack` gives the slack of the
  endpoints behind them in both layouts (runs/eco_slack.txt).

## Release 1.4 against release 1.3

Figures of 1.4 come from sign-off of run 34's layout (run 36) and the
reports that `make signoff` writes from it; those of 1.3 from run 28 and
from sign-off of the base with signoff/monreale_dmc_1_3.toml.

| Spares | 1.4 | 1.3 |
|---|---|---|
| used | 12 of 624 gates and flip-flops: cluster 10 2 nand2_1, 1 nor2_1, 2 o21ai_1, 1 and2_1; cluster 15 1 sdfrbpq_1, 1 o21ai_1, 1 a21oi_1, 1 and2_1, 2 or2_1 | none |
| left | 612 gates and flip-flops, 47 of 48 flip-flops, 192 ties (one spare tie-low also drives `u_axil/_2079_/B1`) | 624 |
| longest new net | 382.9 um routed (`eco_short_line_n`, cluster 10 to cluster 15) | |
| farthest pin on a net that a spare reads | 674.5 um (`beat_count[2]`, whose scan neighbour lies west) | |

| Routing and masks | 1.4 | 1.3 |
|---|---|---|
| nets routed again | 37: 12 new, 18 that gained or lost a pin, and 7 tie nets of the used spares (runs/eco_nets.txt) | |
| other nets moved by the router | 6, no clock net | |
| masks changed | Metal1 to Metal5, Via1 to Via4 (runs/mask_diff.txt) | |
| masks unchanged | every layer below Metal1, TopVia1, TopMetal1 and above | |
| Metal5 | 125.3 um2 in 3 polygons, on 2 signal nets | |

| Timing (sign-off) | 1.4 | 1.3 |
|---|---|---|
| worst setup, func, slow_1p08V_125C | +0.941 ns | +0.927 ns |
| worst hold, fast / slow | +0.034 / +0.179 ns | +0.030 / +0.177 ns |
| shift setup, slow | +26.88 ns | +26.87 ns |
| endpoints behind the new nets (4), setup slow / hold fast | +2.561 / +0.104 ns | |
| endpoints behind every touched net (850), setup slow / hold fast | +1.867 / +0.091 ns | +1.882 / +0.087 ns |
| `clk` insertion, slow, min to max | 1.943 to 2.287 ns, spread 0.344 | 1.928 to 2.286 ns, spread 0.358 |

| Power on the workload, typ_1p20V_25C, mW | 1.4 | 1.3 |
|---|---|---|
| clock network | 5.972 | 5.970 |
| registers | 8.223 | 8.224 |
| combinational logic | 2.655 | 2.654 |
| SRAM macros | 1.364 | 1.364 |
| total (goal at most 21.2) | 18.215 | 18.213 |

| Scan chains | 1.4 | 1.3 |
|---|---|---|
| chains 0 and 2 | 630 | 630 |
| chain 4 | **631**, with the spare flip-flop at position 46 | 630 |
| chains 1, 3, 5 and 6 | 631 | 631 |
| chain 7 (`s_axil_aclk`) | 180 | 180 |
| flip-flops on chains | 4,595 | 4,594 |

## Changes in release 1.3

- Spare cells for changes in metal only: 24 clusters of 26 cells (2 scan
  flip-flops, 6 inverters, 2 each of nand2, nor2, and2, or2, a21oi, o21ai,
  mux2 and buf, 1 xor2 and 1 xnor2) with 8 tie cells each, placed among the
  flip-flops after global placement (doc/plan.rst, Spare cells). Gates and
  ties are `dont_touch`, inputs tied, outputs open, and the flip-flops are
  clocked by the tree and stand outside the scan chains. `make
  spare-report` checks them and measures their reach (runs/spares.txt).
- The core clock is balanced after the tree (flow/clock_balance.tcl). The
  builder's own balancing of the gated branches spread release 1.2's `clk`
  arrivals over 0.77 ns (runs/10-release-1.3.rst). Late gates now take an
  earlier tap, and whole early groups and early leaves get a buffer, until
  the tree stage's estimate lies within 0.28 ns.
- The routed hold-repair stage reroutes only the nets that it touches, lists
  them, times each step, stops on a routing violation and reports the
  block's worst path. It copies the routed wires before extracting, since
  the extraction rewrites them in a form that the router reads back wrongly,
  and it now scales the fast corner's capacitance by 0.88 as sign-off does.
  In the release flow it repaired one scan hop (+0.008 ns) with one buffer
  and rerouted 183 nets in 6 minutes.
- `make clock-trace` gives the `clk` arrivals by gated group at the slow
  corner (runs/clock_trace.txt; 1.2 in runs/clock_trace_1.2.txt).

## Changes in release 1.2

- The clock tree is sized for power. Release 1.1's tree builder put
  `sg13g2_buf_16` on all 1,692 clock buffers. The tree now takes
  `sg13g2_buf_2` to `_8` with `_8` at the root, clusters of 8 sinks up to
  150 um across, trunk buffers 200 um apart and no dummy loads; the SRAM
  chains are `sg13g2_buf_8`, the `s_axil_aclk` delay chain `sg13g2_buf_2`
  (doc/plan.rst, Clocking).
- `make clock-power` splits the clock network's power by kind of cell, tree
  level and clock group on sign-off's parasitics and workload activity, with
  the registers' clock-pin power and the scan hops' share
  (runs/clock_power.txt; 1.1 in runs/clock_power_1.1.txt).
- Sign-off holds the workload's power to a goal of 21.2 mW, 10% below 1.1.

## Release 1.3 against release 1.2

Figures of 1.3 come from sign-off of run 28 and the reports that `make
signoff` writes from it (runs/spares.txt, runs/integration_figures.txt,
runs/clock_power.txt, runs/read_ports.txt); those of 1.2 from run 23.

| Spares | 1.3 | 1.2 |
|---|---|---|
| clusters | 24 | none |
| cells | 48 sdfrbpq_1, 144 inv_1, 48 each of nand2_1, nor2_1, and2_1, or2_1, a21oi_1, o21ai_1, mux2_1 and buf_1, 24 each of xor2_1 and xnor2_1, 168 tielo, 24 tiehi: 816 | 0 |
| area | 9,580 um2, 1.32% of the standard-cell area | 0 |
| distance from a flip-flop to the nearest cluster | at most 318 um, 95% within 184 um (reach 400 um) | |
| utilization after repair (cells and macros over the core) | 59.46%, 59.10% without the spares | 59.09% |

| Clock | 1.3 | 1.2 |
|---|---|---|
| `clk` insertion, slow, mean (min to max) | 2.079 (1.928 to 2.286) ns, spread **0.358** (target at most 0.45) | 2.084 (1.661 to 2.427) ns, spread 0.766 |
| `clk` insertion, typ | 1.291 (1.182 to 1.421) ns, spread 0.239 | 1.296 (1.036 to 1.501) ns, spread 0.465 |
| `clk` insertion, fast | 0.849 (0.774 to 0.936) ns, spread 0.162 | 0.856 (0.686 to 0.986) ns, spread 0.300 |
| `s_axil_aclk` insertion, slow / typ / fast | 2.143 / 1.331 / 0.891 ns, spreads 0.064 / 0.046 / 0.034 | 2.142 / 1.329 / 0.890 ns, spreads 0.066 / 0.045 / 0.030 |
| SRAM clock pins, slow, mean | 1.108 ns | 1.106 ns |
| sign-off's port skew | **0.187** ns (target at most 0.20) | 0.419 ns |
| sign-off's clock skew | 0.350 ns | 0.761 ns |
| worst clock-pin slew, typ_1p20V_25C (limit 150 ps) | 114.2 ps | 109.6 ps |
| hold buffers | 66 (65 after the tree, 0 at global route, 1 on the routed layout) | 78 |
| tree buffers (runs/read_ports.txt) | 1,283 | 1,251 |

| Power on the workload, typ_1p20V_25C, mW (cells) | 1.3 | 1.2 |
|---|---|---|
| clock network (target at most 6.2) | **5.97** | 5.54 |
| root and trunk buffers | 1.767 (372) | 1.493 (359) |
| leaf buffers | 2.958 (908) | 2.838 (891) |
| balancing buffers | 0.729 (70) | 0.723 (56) |
| repeaters | 0.039 (3) | 0.010 (1) |
| clock gates | 0.139 (70) | 0.139 (70) |
| SRAM branch | 0.277 (19) | 0.277 (18) |
| `s_axil_aclk` delay buffers | 0.021 (15) | 0.021 (15) |
| fanout splits | 0.038 (6) | 0.037 (6) |
| registers | 8.22 | 8.01 |
| of which their clock pins' internal power | 5.11 | 4.90 |
| combinational logic | 2.65 | 2.66 |
| SRAM macros | 1.36 | 1.36 |
| total (target at most 18.3, goal at most 21.2) | **18.21** | 17.57 |

| Figure | 1.3 | 1.2 |
|---|---|---|
| worst setup, func, slow_1p08V_125C | +0.927 ns | +1.067 ns |
| worst hold, fast / slow | +0.030 / +0.177 ns | +0.023 / +0.137 ns |
| placed cells (sign-off) | 43,237 | 42,391 |
| logic cells (runs/read_ports.txt) | 43,191 | 42,343 |
| signal wire | 2.570 m | 2.555 m |

The worst setup path is a read of the grid SRAM in both releases: in 1.3
into `u_sequencer/grid_capture`, on the free branch, whose flip-flops are
now clocked 0.08 ns earlier on average (2.086 against 2.162 ns,
runs/clock_trace.txt), and in 1.2 into the table engine's capture register
(runs/paths.txt). The registers' clock pins draw 0.21 mW more: the 48 spare
flip-flops account for about 0.05 mW of it.

## Changes in release 1.1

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

Figures of 1.8 come from the sign-off of the filled revision-3 layout in a
clean checkout (run 64) and those of 1.5 from run 43, unless the row names
another source. Where the 1.8 column reads "same", the figure is 1.5's.

| Target | Specification | 1.8 | 1.5 |
|---|---|---|---|
| Core clock, setup | 9.43 ns (106 MHz) at slow_1p08V_125C, 5% OCV, 280 ps | +0.940 ns worst slack, func | +0.941 ns |
| Reset clears | BVALID, RVALID and TVALID low while their reset pin is low (AXI, AXI4-Stream) | low from the pin (bench); recovery +1.426 ns against the 4 ns bound, removal in capture +0.138 ns (fast) | followed the pin at the third edge |
| Hold | 50 ps uncertainty, slow and fast corners | +0.033 ns (fast), +0.178 ns (slow) | same |
| Register clock | 18.86 ns (53 MHz), related to the core clock | timed with the core clock, met | met |
| Scan shift | 25 MHz on both clocks | setup +26.88 ns, hold +0.033 ns | same |
| Scan capture | 40 ns on both clocks, 50 ps hold and 280 ps setup uncertainty, mode `capture` | setup +23.17 ns, hold +0.033 ns (fast) | +23.44 ns, +0.033 ns |
| Pixel input, output | 3.8 ns, 4.7 ns outside the block | met (sign-off `sdc` and `slack`) | met |
| AXI4-Lite input, output | 9.4 ns outside the block | met (sign-off `sdc` and `slack`) | met |
| Throughput | 212 Mpixel/s, two pixels a cycle | 212.09 Mpixel/s (bench `workload`) | 212.09 |
| Latency | fixed, at most 12 cycles | 12 cycles in every case (bench) | 12 |
| Utilization | 56% at the start of placement | 56.00% at placement (check-floorplan, spares left out), 59.46% final with the spares | same |
| Outline | rectangle, 1.3:1 wide | die 1886.88 x 1451.52 um (1.2999:1), core 1866.72 x 1428.84 um | same |
| Die area | at most 2,738,845 um2 (fixed at RTL freeze) | 2,738,844 um2 (sign-off goal) | same |
| Placed cells | about 31,000 (first estimate, corrected), KNOTS 3 to 5 | 43,237 placed with 816 spares (18 used), 36,932 synthesized (revision 3), KNOTS = 5 | 43,237 (14 used), 36,966 synthesized |
| Edges | pixel in west, out east, AXI4-Lite, clocks, scan north | 136 north, 67 west, 67 east, at 1.0's positions | same |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | sign-off `routing`; `make no-tm2`: no TopMetal2 shape | same |
| Static IR drop | within 3% per rail | 0.083% (1.0 mV, `VSS`) | same |
| Slew | Liberty limits | highest ratio 0.871 with the fill grounded, a register-file gate enable (runs/fill/slew_report.txt) | 0.868 without fill |
| Read ports | report each port's worst slack and the register file's share | read +3.11 to +3.72 ns, to the lanes +2.25 to +3.10 ns (runs/read_ports.txt) | same |
| Hand-off views | GDS, LEF, netlist, constraints, slow and fast timing models | `make views`; LEF, models, SDCs of func, shift and capture, and scan chains committed in views/ and compared by sign-off | same |
| Chip routes to pins | | 270 of 270 routed, 0 access failures, 0 markers (abstract unchanged) | same |
| DRC, LVS | no marker, clean | 0 markers with the kit's extra rules, LVS clean, on the filled GDS | same (run 59) |
| Density | the kit's density rules | every rule on the filled GDS but TM2.c, which is the chip's | same (run 59) |
| Power | goal at most 21.2 mW on the workload | 18.22 mW, clock network 5.97 mW (typical corner); 18.18 and 6.04 mW with the fill grounded (`make fill-power`, whose control total reads 18.03 mW) | 18.22 and 5.97 mW; 18.37 and 6.04 mW |
| Setup and hold with fill | as above, fill grounded | +0.937 ns setup, +0.034 ns hold (fast), no failing endpoint in any mode (runs/fill/fill_timing.txt) | +0.937 ns setup, +0.034 ns hold (fast) (run 59) |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.65%, 99.57%; 28 of 30, 20 of 20 (survivors in Status); 9 of 9 `SHORT_LINE` and 4 of 4 reset mutants | 99.64%, 99.54%; 29 of 30, 20 of 20 |
| Scan | full scan, chains flushed, capture tested | 8 chains flushed (`make scan-shift`); 16 capture patterns, 73,520 values, 0 mismatches, the five clears mapped to their revision-3 names (runs/scan_capture.txt) | same |

### Targets of the 120 MHz grade

Figures of the grade's release run of revision 3 (run 65) where the row
names no other source, and its reports in runs/grade_120/. Every other
target of the table above holds for the grade as for 1.8. The rows with
fill come from the clean checkout's `make signoff-grade` on revision 3 (run
64).

| Target | Requirement of the grade | Grade |
|---|---|---|
| Core clock, setup | 8.333 ns (120 MHz) at slow_1p08V_125C, 5% OCV, 280 ps | +0.220 ns worst slack, func |
| Register clock | 16.666 ns (60 MHz), twice the core period, related | timed with the core clock, met |
| Hold | 50 ps uncertainty, slow and fast corners | +0.032 ns (fast), +0.166 ns (slow) |
| Scan shift and capture | 40 ns, as in 1.5 | shift +26.97 ns, capture +22.77 ns setup; hold +0.032 ns |
| Throughput | two pixels a cycle, 222.75 Mpixel/s for a 90 Hz quarter | 240.01 Mpixel/s (bench `workload` at 8.333 ns), goal 234 |
| Latency | 12 cycles | 12 cycles in every case (bench) |
| Pins | release 1.5's abstract, pin for pin | 272 of 272 pins and the size equal (`make grade-pin-compare`) |
| Utilization | 56% at the start of placement, within 0.5 points | 55.97% (check-floorplan, spares left out) |
| Cell area | within 2% of revision 2's netlist | revision 2's synthesis unchanged but for two delay cells; 729,030 um2 routed against 725,045 for 1.5 |
| Power | at most 21.6 mW, clock network at most 7.1 mW, typical corner | 20.96 mW, clock network 7.099 mW |
| Static IR drop | within 3% per rail | 0.069% (`VSS`) |
| Read ports | each port's worst slack and the register file's share | read +1.54 to +2.64 ns, to the lanes +1.25 to +2.05 ns, 17.58% (runs/grade_120/read_ports.txt, revision 3) |
| DRC, LVS | no marker, clean | 0 markers with the kit's extra rules (run 64) and LVS clean, on the filled GDS of revision 3 |
| Density | the kit's density rules | every rule on the filled GDS of revision 3 but TM2.c, which is the chip's (run 64) |
| Power with fill | as above, fill grounded | 20.95 mW (`make grade-fill-power`, control 20.77 mW); clock network **7.187 mW, over 7.1 mW** (run 64) |
| Setup with fill | as above, fill grounded | +0.167 ns, func, slow; hold +0.034 ns fast (run 64) |
| Scan | full scan, chains flushed, capture tested | 8 chains flushed; 16 capture patterns, 73,520 values, 0 mismatches (runs/grade_120/scan_capture.txt) |

## Status

The block meets every target of the specification. The plan's first
estimate of about 31,000 placed cells did not hold and is corrected to the
measured count (43,237 in 1.3 and 1.4, with 816 spare cells). The lanes synthesize to about 15,000 cells
each against 11,000 planned, two thirds of them in multipliers and blends
(doc/plan.rst, Size; runs/lane_cells.txt). `KNOTS` is 5, whose predicted
placed count was nearest (runs/01-trial-synthesis.rst,
runs/02-trial-placement.rst). The sign-off ceiling of 62,000 cells holds.

At `KNOTS` = 5 the grid fields fill bits 19:0, so the register file holds
20 bits an entry rather than the 24 of the plan. It is still a 32-entry file
in standard cells with eight read ports and one write port.

What stays open:

- The 120 MHz grade's clock network misses its 7.1 mW limit with the fill
  grounded: 7.187 mW against 7.099 mW without fill on revision 3 (run 64;
  7.186 and 7.098 mW on release 1.7), the lower bound.
  The fill floats, and no extractor here models that, so the true figure lies
  between the two and is not known. The 2 uW of margin allow about 30 fF of
  added clock capacitance, and the 800 um windows over the middle of the core
  reach 25% only with fill within 0.42 um of the clock wires there. Four
  keep-out schemes were run (runs 53 and 55 to 57, runs/14-release-1.7.rst);
  the one released adds the least clock power of those that meet the density
  rules. It stands in signoff/pending as `grade-fill-power`.
- TopMetal2 density (TM2.c) is open in both density sign-offs, because the
  block draws no TopMetal2. The chip must bring TopMetal2 over the block's
  area to 25% to 70% (doc/integration.rst, Fill).
- GatPoly has no fill. It passes its 15% minimum at 23.9% unfilled, and the
  only area outside the cells, which Activ fill needs to reach 35%, cannot
  hold both, since GatPoly fill keeps 1.1 um from Activ fill. The kit's
  pattern of poly strips over Activ tiles was not tried.
- Timing and power with fill rest on the grounded-fill bound. Setup is
  bounded by it; for hold the true slack is not proven to lie between the
  two figures, because clock nets gain capacitance too. The fast views leave
  the fill out.
- The hand-off SDCs take their reference registers at the mean clock
  arrival of the slow views, which carry the fill grounded, so `make
  sdc-readback` on sign-off's parasitics without fill finds the port slack
  at the slow corner of release 1.8 (run 68) up to 12.3 ps off sign-off's
  in the 120 MHz grade (output hold +0.385 against +0.397 ns) and 5.4 ps at
  106 MHz (capture and shift setup), beyond its 1 ps. On
  the views' own parasitics every run agrees. It stands in signoff/pending
  as `sdc-readback`.
- Sign-off's mutant draw on revision 3 leaves a new survivor, mutant 5,
  lane 0's TUSER register without any reset. The locked bench does not
  check TUSER during a reset. `make bench-reset-outputs-mutants` catches it,
  but its bench cannot join sign-off's mutants check: with no mutant on,
  sign-off's mutant build keeps `m_axis_tuser` high after `rst_n` falls,
  where it gates that register's clear with the mutant's select
  (doc/verification.rst, Coverage and mutants).
- The fall of the five cleared outputs after their reset pin is not timed,
  since the timer leaves paths through a clear untimed, and the timing
  models hold no arc for it (doc/integration.rst, Resets).
- `eco/revision3.tcl` and `eco/revision3_120.tcl` repeat their two small
  procedures, since each layout's stage hashes its own patch alone.
- `make signoff` ran whole on release 1.8's layout in the rebuilt
  checkout (run 68) and failed only on the listed `sdc-readback` and the
  density run's open TM2.c. Of `make signoff-grade`, the grade's fill
  reports and own reports ran on the outputs of its release run, not its
  own sign-off and density runs (those passed in run 64 but for the
  record); they failed only on the listed `grade-fill-power` and
  `grade-sdc-readback`, once `grade-fill-abstract` and `lane-cells` were
  mended for revision 3.
- `make fill-power`'s control total reads 18.03 mW against sign-off's
  18.22 mW on release 1.8, while its clock network equals sign-off's
  5.973 mW. In release 1.7 the totals agreed; the cause was not traced.
- The grade's worst setup path (+0.220 ns without fill, +0.167 ns with the
  fill grounded) is the sequencer's enable of the register file's clock
  gates, whose wire crosses the register file; the register file, the lanes
  and the macros were not moved for it.
- The grade has no spare flip-flop or gate in use and no metal-only change
  was tried on it. Its spares were placed by release 1.3's procedure and
  reach every flip-flop within 372 um (400 um asked).
- The grade's capture test, gate-level simulation and bench use the same
  models and procedure as release 1.5's, with the same limits (below).

- One mutant survives sign-off's mutants check: an inverted clock at one
  register-file entry's gate, which only changes a read in the same cycle as
  a write of that entry. A checker bound to the register file catches it in
  `make bench` (`bench-regfile-fault`), but sign-off's bench may not reach
  inside the design, and at the ports the change falls inside the window
  that the specification leaves free (doc/verification.rst).
- The bench runs the design at `KNOTS` = 5 only, and the other values are
  only built and linted (`make param-check`).
- Capture is timed as a single stuck-at capture pulse. No at-speed (launch
  and capture at the functional period) mode is defined or timed. Sign-off
  holds `scan_en` and `test_mode` by case analysis in every mode; `make
  path-classes` times `scan_en`'s own network, but the switching of
  `test_mode`, which the procedure allows only with both clocks stopped, is
  not timed.
- The capture test runs 16 random patterns without delays. It checks the
  chain order, the capture of every flip-flop and the procedure, not the
  fault coverage, and both of its simulations share the cell and SRAM
  models. No test generator was run, so stuck-at coverage is not known. The
  SRAMs and the logic that only feeds them are not tested by scan, and the
  text that leaves test mode (doc/interface.rst, Test) was not simulated.
- The capture fix moved six neighbouring signal nets on Metal2 and Metal3;
  its two input nets lost a pin each and were routed again whole, not given
  a branch.
- Metal5 does not hold in revision 2. `u_sequencer/beat_count[2]` is the
  only source of bit 2 of the beat count, and routed again it loses the two
  Metal5 segments that reach its scan neighbour; the router also took one
  Metal5 segment for `u_axil/_0863_`. Holding every other net as special
  wiring, and keeping the detailed router below Metal5, both left markers
  that the router could not clear (runs/11-release-1.4.rst, runs 32, 33 and
  35). TopVia1, TopMetal1 and every layer below Metal1 hold.
- The metal-only stage moved six neighbouring signal nets. No clock net was
  rerouted: their spacing rule is taken off for the router only, and their
  wires are put back from copies.
- The white-box status checker holds the design to its own rule that an
  event wins over a clear in the same cycle; at the ports the interface
  leaves that case free, so `bench-rev2-mutants` relies on the checker for
  that one mutant. Sign-off's own mutant draw puts no mutant in the new
  logic.
- Revision 2 was made from the patch plan and the review; no later change
  has been tried on the 612 spares that are left.
- The clock balancing works on the placement estimate, whose spread (0.287
  ns) the routed layout exceeds by 0.07 ns. The spare flip-flops add about
  0.05 mW of clock-pin power; the remaining 0.16 mW rise in the registers'
  clock-pin power was not traced.
- The routed repair stage in the release flow repaired one endpoint and
  rerouted 183 nets, 177 of them clock nets with the tree's spacing rule,
  which it reroutes whenever it acts. It was not tried without that rule or
  without the nets over changed cells. On a raised margin (0.06 ns, run 28's
  layout in flow variant `eco_demo`) it repaired 16 endpoints with 23
  buffers and rerouted 263 nets in 8.5 minutes (runs/eco_demo.txt,
  runs/eco_demo_nets.txt); only sign-off's timing was run on that layout,
  and its hold came out +0.047 ns, under the 0.06 ns asked.
- The scan order by clock arrival lengthens the scan hops from 130 mm to
  383 mm; on the workload they add about 0.2 mW to the switching of the
  register outputs (`make clock-power`). A coarser step was not tried.
- The wire estimate was fitted on run 7 and not fitted again; the routed
  stage is the backstop (runs/rc_correlation.txt). Up to release 1.2 that
  stage timed the fast corner with 11% too little wire capacitance; its
  release-1.2 layout reads +0.020 ns there with the fix, above the stage's
  0.01 ns margin, and sign-off read +0.023 ns.
- The hand-off SDCs keep the slow corner's reference register at the fast
  corner, where port timing then differs from sign-off's by up to 5.4 ps
  (doc/integration.rst, sdc-readback).
- The typical corner is not in rc-correlation, sdc-readback or path-classes.
- Clock gating in the RTL was not added. `make clock-power` counts 1,264
  registers whose output changes on fewer than one in ten of their clock
  edges, 538 of them on the free clocks, with 2.38 mW of clock-pin internal
  power. An RTL change would reopen function sign-off and the design
  review, so it is left for a later release.
- Clock gates were not moved to the centre of their sinks, the gated groups
  that spread across the core were not split, and clock layers are left to
  the router (doc/plan.rst, Clocking).
- Tags set in one checkout do not travel with the repository, so releases
  are named by commit.

signoff/pending holds the two TM2.c rows of the density sign-offs, the
grade's clock-network miss and the read-back difference of the hand-off
SDCs. No locked limit was found to misstate the requirements.

RTL freeze: the RTL of commit d271261 is frozen as revision 1. Revision 2
changes it only for `SHORT_LINE` and the `ID` value, and revision 3 only for
the clears of the five valid registers, on the failing runs of the locked
testbench. Any later change to rtl/ needs a reason from a report, a review
finding or a failing test.

## Documents

| Document | Content |
|---|---|
| doc/interface.rst | ports, pixel format, correction arithmetic, tables, registers, resets, scan test procedure (revision 3) |
| doc/plan.rst | units, pipeline, internal interfaces, clocks and modes, budgets, floorplan, spare cells, revision 2, capture fix, revision 3, 120 MHz grade, fill |
| doc/design_review.rst | faults found in the plan, their fixes and the tests that cover them |
| doc/verification.rst | testbench runs, coverage, mutants, own checks and what is not covered |
| doc/integration.rst | what the chip provides and expects around the block |
| runs/ | run table, records of the runs that decided something, the read-port report, worst paths by class, lane cells, integration figures, Liberty revisions, wire-estimate correlation, slew and net lengths, clock power split, clock arrivals by group, spare cells, the routed repair stage on a raised margin, revision 2's and the capture fix's mask comparisons, rerouted nets and endpoint slack, and the capture test |
| views/ | the committed hand-off views (abstract, timing models, SDCs, scan chains) |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout, GNU patch, ImageMagick (for the layout picture only) and the
IHP SG13G2 kit with its SRAM macros (`PDK_ROOT`, default /opt/pdk).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's function group (design, bench, coverage, mutants), `make bench` with the register file checker and its fault, `make bench-reset-outputs` with its mutants, the fault case of `make rev2-sources`, the four-state, parameter and TopMetal2 checks, the flow through global placement with its gate, the floorplan, scan shift, scan capture, scan-chain, abstract, read-port and spare checks on the placed database, the chip rails, pin positions and chip pin routes over the committed abstract, and `signoff run --early` |
| `make bench` | every testbench run in Verilator, with the register file and status checkers |
| `make bench-rev2-mutants` | the nine `SHORT_LINE` mutants, each on its own copy of the RTL |
| `make place` | synthesis of revision 1, floorplan, scan, power grid and placement of the base |
| `make base` | the base of release 1.3 to GDS; `make base-digest` holds it to release 1.3's digest |
| `make final` | the base, the synthesis of revisions 2 and 3, revision 2's metal-only stage, the capture fix and revision 3's stage, to the GDS of release 1.8 at 106 MHz (`make revision` stops at revision 2, `make capture` at release 1.5) |
| `make rev2-sources`, `make rev1-sources` | revision 2's files in build/rev2 and revision 1's in build/rev1, rebuilt from the patches and held to their digests |
| `make reset-release` | the proofs of the five clears and their release on the final netlist (runs/reset_release.txt; `grade-reset-release` for the grade); `reset-release-fault` runs them on release 1.5's netlist |
| `make bench-reset-outputs` | the bench of the output controls through resets, and with `-mutants` its four mutants |
| `make scan-capture` | the capture test on the released netlist (runs/scan_capture.txt); `make scan-capture-fault` swaps two flip-flops of the chain file |
| `make views` | GDS, LEF, Liberty (slow and fast), netlist, SPEF, hand-off SDCs of the three modes and scan chains in build/views |
| `make signoff` | every stage from a clean checkout, the fill, the views, `signoff run` of the filled 106 MHz layout of revision 3, of its density configuration and of release 1.3, the project's own checks, the fill reports and the reports under runs/ |
| `make grade` | the 120 MHz grade from revision 2's synthesis to GDS in flow variant `grade_120`, and revision 3's stage in `grade_120_rev3` (`make grade-layout` stops before revision 3, `make grade-place` and `make grade-grt` earlier; `make grade-place` also checks the floorplan, the capture distances and the spares) |
| `make grade-views` | the grade's views in build/views_120 |
| `make signoff-grade` | the grade to GDS, its fill, its views, `signoff run` of signoff/monreale_dmc_120.toml and its density configuration, its fill reports, its own reports under runs/grade_120/, the capture distances and the check of the grade's sources |
| `make grade-probe` | sign-off timing of release 1.5's layout with the grade's constraints, and its path classes (runs/grade_120/probe_paths.txt) |
| `make grade-sources` | writes the grade's SDC and sign-off settings from release 1.5's; `make grade-sources-check` holds the committed ones to them |
| `make mask-diff`, `make eco-nets`, `make eco-slack` | the layers, nets and endpoint slack that the three metal-only stages change against the base, the capture fix against release 1.4 and revision 3 against release 1.5 (runs/mask_diff.txt, runs/mask_diff_capture.txt, runs/mask_diff_revision3.txt, runs/eco_nets*.txt, runs/eco_slack.txt); `make grade-mask-diff` compares the grade with revision 3 against the grade without |
| `make eco-patch` | writes eco/revision3.patch from the git history (the only target that needs it) |
| `make clock-power` | the clock network's power split by kind, level and group, the registers' clock pins and the scan hops, on sign-off's parasitics and workload activity (runs/clock_power.txt) |
| `make clock-trace` | the `clk` arrivals at the slow corner by gated group, on sign-off's parasitics (runs/clock_trace.txt) |
| `make spare-report` | the spare cells by kind and area, their ties, supplies and `dont_touch`, the used spares and their nets, and each flip-flop's distance to the nearest cluster (runs/spares.txt) |
| `make fill`, `make grade-fill` | the fill of the 106 MHz layout of revision 3 (its front end from the base) and of the grade's (its front end from the grade's own layout), with the keep-out, the nets of the worst paths and the density report in build/fill/ |
| `make fill-timing`, `fill-power`, `fill-capacitance`, `fill-reports` | setup and hold in every mode and corner, the power split, the capacitance added by net class, and the path classes, slews, clock arrivals and read ports, with the fill grounded and without (`grade-` versions for the grade) |
| `make fill-mask-diff`, `make fill-abstract`, `make rcx-fill-case` | the base with the 106 MHz layout's front-end fill against that filled layout, the fill against the abstract's obstructions, and the extractor's small case |
| `make fill-picture` | Metal2 and its fill over 60 x 40 um of the core (runs/fill_region.png) |
| `make picture`, `make unit-picture` | the routed layout and the placement by unit, as PNG under runs/ |

`make ci` is what CI runs (.ci/run), in about 40 minutes (37 min on
b89ca3a, beside a layout rebuild, run 66). `make signoff` takes about two and a quarter hours
from a clean checkout, with the flow on 6 threads: the base took 49 minutes in
run 37, and the synthesis of revision 2, both metal-only stages, the views,
both sign-offs and the own checks 85 minutes in run 44. In run 67 `make
final` took 84 minutes and `make grade` 56 minutes beside it, on 6 threads
each. `make signoff-grade` can run beside `make signoff` in the same
checkout. `build/` is a work folder and is not committed.
