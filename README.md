# Zoom engine

The zoom engine is a LUT-based 2x detail-enhancement upscaler for the luma plane
of a mobile camera ISP, implemented from RTL to GDS in ASAP7. Each core cycle it
takes one 10-bit pixel and returns a 2x2 quad, the bilinear upsampling plus a
residual from a 3-D table of one of four texture classes. The top `zoom_top`
holds four line-buffer SRAMs, a `classifier` and four `lut_tile` partitions.
Revision A0 runs at 1.08 GHz, and B0 at 1.125 GHz by a timing ECO on the routed
A0. A1 and B1 add the bypass function (CTRL.BYPASS, ID 0x5A4D0A01) to the top of
A0 and B0 by a metal-only ECO on spare cells. C0 is a speed grade at 1.2 GHz
with the bypass function, laid out afresh on A0's outlines, pins and grid.

![Routed top level](runs/zoom_top_routed.png)

The routed top: four tiles around the process-monitor keep-out, the classifier
north, the line buffers east (`make picture`).

## Targets and results

A0 unless stated, SS (0.63 V, 100 C) with 5% OCV. `slack`, `drc` and the like
are sign-off checks (record `runs/signoff.csv`), `check-*` the own checks.

| Target | Required | `lut_tile` | `classifier` | `zoom_top` | Measured by |
|---|---|---|---|---|---|
| die | sized from measured areas | 109.296 x 100.44 um | 91.152 x 42.66 um | 381.456 x 294.3 um (112,263 um2) | floorplan |
| cells after routing, no taps, fill, decap | estimate 120,000 | 15,482 (6-bit weights) | | about 95,000 in all, 36 SRAMs | flow reports |
| sign-off verdict | SIGNOFF PASS | A0, B0, C0 PASS | A0, B0, C0 PASS | A0, A1, B1, C0 PASS; B0 OPEN (frozen, goals: `tool:` rows) | `signoff` |
| setup, A0 at 1.08 GHz, B0 at 1.125 GHz | slack >= 0 | +24.7, +19.2 ps | +25.1, +16.1 ps | +47.7, +23.6 ps | `slack` |
| hold, SS and FF (FF shown), A0, B0 | slack >= 0 | +8.1, +10.4 ps | +10.8, +10.8 ps | +17.7, +17.7 ps | `slack` |
| setup and hold, A1 and B1 | as A0 and B0 | | | A1 +41.7, +17.7 ps; B1 +19.4, +17.7 ps | `slack` |
| setup and hold (FF), C0 at 1.2 GHz | slack >= 0 | +36.0, +8.2 ps | +23.4, +10.9 ps | +21.1, +16.8 ps | `slack` |
| fabric clock 400 MHz, shift 100 MHz, both modes | met | shift met | shift met | both met | `slack` |
| B0 ECO size | at most 3% added, 5% moved | 0.527%, 0.057% | 0.248%, 0.101% | 0%, 0% (layout of A0) | `frozen`, `goals`; top `check-eco-limits` |
| spare cells | about 1% to 2% of cells, R and L only | 208 (1.33%) | 192 (1.49%) | 288 (1.26%) | `build/LEVEL/spares.txt` |
| A1 and B1, metal only | base layers, pins, outline kept | | | kept; 54 spare gates, 4 buffers, 6 flip-flops | `frozen` |
| throughput | 1 pixel per cycle | | | 100% | testbench |
| latency, window to averaging register | at most 28 cycles | | | 28, base and bypass function | `check-latency` |
| control outputs after reset, four-state | none unknown | | | none, base and bypass function; quads of a BYPASS frame known | `check-reset-x` |
| utilization, A0 and C0 | tile 52%, classifier 58% | 50.9%, 52.1% | 57.1%, 58.0% | | `check-utilization` |
| outline aspect, channels | 1.2 to 1.4, at most 12 um | | | 1.296, 8.10 to 11.88 um | `check-outline` |
| keep-out, 40 x 40 um | no cells, no M1 to M4 | | | clean | `check-outline` |
| pin sides | in west, out east, AHB and irq south | | | 0 off their edge | `check-outline` |
| scan chains | at most 300 flops | 12, longest 251 | 12, longest 190 | 80 in all, longest 274 (A1, B1: 276) | `check-scan-shift` |
| SLVT share, A0, B0 and C0 | at most 32% (A0 goal 15%) | 0%, 0%, 7.3% | 0%, 0%, 5.1% | 0%, 0%, 8.5% | `check-cell-mix` |
| static IR drop, A0, B0 and C0 | 3% a rail: 1% partition, 2% top | 0.52%, 0.54%, 0.75% | 0.21%, 0.22%, 0.15% | 1.49%, 1.53%, 1.59% | `ir` |
| routing layers | partitions M1 to M6, top M1 to M7, power M8 and M9 | met | met | met | `routing` |
| DRC | no class beyond a stock block's | 0 judged | 0 judged | 0 judged | `drc`, sampled windows |
| coverage, lines and branches | at least 90% | 100%, 100% | 100%, 100% | 99.8%, 99.3% | `coverage` |
| mutants caught, all and control | at least 85% and 70% | 29 of 30, 17 of 20 | 29 of 30, 16 of 20 | 29 of 30, 20 of 20 | `mutants` |
| flat timing, A0, B0, A1, B1, C0 | both modes, SS and FF | | | setup +25, +16, +25, +16, +21 ps; FF hold +8, +10, +8, +10, +8 ps; shift met | `check-flat-timing` |
| views against flat timing, every revision | at most 5 ps optimistic, 10 ps pessimistic (func) | within | within | within | `check-views` |
| C0 hand-off LEF against A0's | outline, pins and (top) obstructions equal | outline, pins equal | outline, pins equal | outline, pins, M1 to M4, M8, M9 equal; M5 to M7 and SLVT implants differ (pending) | `check-lef-same` |
| hand-off LEF, monitor corridor, every revision | keep-out free on M1 to M4, outline, pin sides, M9 supply pins; 15 M7 tracks south and via stacks reserved, free of the top | | | met | `check-lef`, `check-corridor` |

## Status

Closed: the stored table low half no longer changes in a fabric reset, in both
functions (`runs/release_1_5.rst`), and every top is laid out again from the
mended RTL. A0, A1, B1 and C0 pass sign-off at every level, A1 and B1 with
frozen base layers, pins and outline and netlists proved equal to the bypass
function. B0 passes at the partitions. The B0 top meets the B0 period on A0's
layout unchanged, and passes every check but the frozen check and the ECO
goals, which cannot judge an ECO that changed nothing (`tool:` rows in
`signoff/pending`, with `check-eco-limits` standing in). Every own check that
ran to its end passes but two on C0's top, which stand in `signoff/pending`:
`check-lef-same`, since the C0 top's hand-off LEF gives its own routed shapes on
M5 to M7, which differ from A0's, and `check-top-routes`, whose trial global
route of the C0 top leaves 2,937 routing cells over capacity. The same trial
route of A0 did not end within the release run. The weaknesses below stay.

The figures come from the release run of release 1.5, commit 0b70628, for
both partitions, A0 and C0 (`runs/release_1_5.rst`). The release run was
stopped before it reached B0, A1 and B1, so their figures, and those of the
B0 partitions, come from runs on the working build with the configurations of
commit f68a760, whose A0 and C0 layouts are byte-identical to the release
run's.
Figures marked (1.2) come from release 1.2.

Releases: 1.5 is commit 0b70628 (the A1 and B1 crossing lists of f68a760),
1.4 is 540de76, 1.3.1 is d3e1e3d, 1.3 is
29c7968, 1.2 is 60b9d25, 1.1 is f0d91e7 and 1.0 is e55fc25, each with its record
in `runs/`, rebuilt by `make signoff` on a clean checkout with `build/` linked
to an empty folder. The RTL was frozen at commit 8346076, with the outline (the
die above) fixed from the measured areas. Since then one change has been made
to it in place, the hold of the table low half in a fabric reset (commit
c64b869), from which every revision is laid out. Other RTL changes after the
freeze stand as patches in `eco/`. `runs/runs.rst` lists the closed work.

## Weaknesses

- SRAM timing, power and drop are estimates from typical views (`doc/integration.rst`).
- No LVS deck: no device is extracted, and the SRAMs are black boxes (`doc/integration.rst`).
- DRC runs on sampled windows, and stock-block rule classes are not judged (`doc/integration.rst`).
- Sign-off proves 2,874 of 3,008 tile and 1,688 of 2,312 classifier registers, the rest by random runs (`doc/integration.rst`).
- Timing views are written in func, up to 109 ps pessimistic in shift (`doc/integration.rst`).
- The tile's FF hold of +8.1 ps rests on a margin measured on three layouts (`doc/integration.rst`).
- The tile's 50.9% utilization is near its band's lower edge (`doc/integration.rst`).
- The top keeps 15 ps of hold margin for port paths the flow reads better (`doc/integration.rst`).
- Setup of single layouts scatters by about 20 ps (`doc/integration.rst`).
- The metal patch's cut points come from random simulation, proved only at sign-off (`doc/integration.rst`).
- The A1 and B1 configurations name the spare flip-flop that holds the BYPASS bit, which each new base layout can change (`runs/release_1_5.rst`).
- The four-state reset check covers power-up only, and a core reset within a frame is left to the testbench (`runs/c0.rst`).
- The tops' clock ECO names tree buffers of one layout, so a new layout needs its list again (`runs/release_1_5.rst`).
- C0's tile still routes about 19 ps worse in the flow with its spares than without (`runs/c0.rst`).
- C0's top needed 20 ps of repair margin for a 17 ps gap between the flow's extraction and the sign-off's (`runs/c0.rst`).
- Two lines and two branches of the top are not reached, and mutants survive (`doc/test_plan.rst`).

## Test

CI runs `.ci/run` on a clean checkout. It installs the apt packages it lacks
(make, patch, python3, coreutils), prints the tools' versions and runs
`make ci`: the sign-off command's source checks of every level and of the
bypass function (`signoff-sources-bypass`), the placed tile with its
equivalence proof and own checks, and the early sign-off of every level. It
took 9 minutes on a clean clone of commit c42a2d3.

`make signoff` builds A0, C0, B0, A1 and B1 to GDS and runs the sign-off and own
checks on each. `check-latency` and `check-reset-x` read the RTL that each
revision is built from: `rtl/` for A0 and B0, and the bypass copy for A1, B1
and the C0 top (`RTL_FUNCTION=bypass`). CI also places the C0 tile and runs the early sign-off of every
C0 level. The bypass function is `eco/bypass.patch` applied to a copy of
`rtl/` and `tb/` in `build/eco/bypass/` by `make bypass-sources`. Its synthesis,
bench runs, coverage, mutants and A1 and B1 read that copy through
`designs/zoom_top_bypass.json`. A patch that no longer applies stops make.

| Command | Does |
|---|---|
| `make layout LEVEL=lut_tile` | one level to GDS |
| `make layout LEVEL=lut_tile REVISION=c0` | the same level of C0, in `build/lut_tile/c0/` |
| `make eco LEVEL=lut_tile` | B0 timing ECO |
| `make eco-metal LEVEL=zoom_top` | A1 and B1 by metal-only ECO |
| `make handoff LEVEL=zoom_top` | hand-off views (also `-b0`, `-a1`, `-b1`) |

`doc/integration.rst` lists every target (Make targets).

## Tools

Only SIGNOFF PASS of the installed `signoff` command counts as signed off.
`tools/README.rst` gives the tools of synthesis, place and route, equivalence
and simulation with their versions. The build also needs OpenROAD (pictures,
own checks), KLayout (GDS merge), Verilator, GNU make, patch, Python 3.11 or
later, and ASAP7 as the OpenROAD flow scripts install it (`FLOW_HOME`, default
`/opt/orfs/flow`).

## Layout of the repository

| Folder | Holds |
|---|---|
| `doc/` | specification, interface, review, test plan, integration notes |
| `rtl/`, `tb/`, `sim/` | the frozen RTL, the base function's testbench, SRAM models |
| `eco/` | RTL changes after freeze, each a patch with its request |
| `designs/`, `constraints/` | design descriptions of both functions, SDC by level |
| `model/`, `tests/cases/` | reference model and its cases |
| `flow/` | layout stages and scripts, metal-only ECO (`eco_patch.py` over `metal_eco/`) |
| `scripts/`, `tests/` | own checks and their faulty inputs |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `tools/` | all that names the design tools |
| `runs/` | run table, run records, layout pictures |
