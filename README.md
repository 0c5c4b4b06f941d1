# Zoom engine

The zoom engine is a LUT-based 2x detail-enhancement upscaler for the luma plane
of a mobile camera ISP, implemented from RTL to GDS in the ASAP7 kit. It takes
one 10-bit pixel per core cycle and returns one 2x2 output quad per cycle. Each
quad is the bilinear upsampling of the input plus a residual read from a
three-dimensional table in one of four texture classes, looked up in the four
90-degree rotations of the patch and averaged. The block is a hierarchy of
three levels: the top `zoom_top` with four line-buffer SRAMs, one `classifier`
partition and four copies of the `lut_tile` partition, each with eight table
banks. Revision A0 runs the core at 1.08 GHz. Revision B0 runs it at
1.125 GHz and is made by a timing ECO on the routed A0 database of each level.

![Routed top level](runs/zoom_top_routed.png)

The routed top (`make picture LEVEL=zoom_top`): the four tiles around the
process-monitor keep-out, the classifier north of them, the line buffers and
the top's own logic in the east.

## Targets and results

Revision A0 unless stated, slow corner (SS, 0.63 V, 100 C) with 5% OCV. The
figures come from the sign-off runs of the layouts built at commit 1fd9414,
recorded in `runs/` (`runs/zoom_top_routed.rst`, `runs/b0_eco.rst` and the
records they name), and `runs/signoff.csv` holds the command's own record of
each level and revision. `make signoff` on a clean checkout of commit 9d419b7
rebuilt every level of A0 and B0 bit for bit in 45 minutes, with the same
verdicts and figures, and every own check passing (the ECO limits check came
one commit later and was run on the same layouts).

| Target | Required | `lut_tile` | `classifier` | `zoom_top` | Measured by |
|---|---|---|---|---|---|
| sign-off verdict, A0 and B0 | SIGNOFF PASS | PASS, PASS | PASS, PASS | PASS, OPEN | sign-off command |
| core clock, A0 | 1.08 GHz, setup slack >= 0 | +28.9 ps | +38.3 ps | +28.3 ps | sign-off, `slack` |
| hold, SS and FF | slack >= 0 | +16.7 ps (FF) | +16.0 ps (FF) | +18.5 ps (FF) | sign-off, `slack` |
| fabric clock | 400 MHz | | | met (in `slack`) | sign-off, `slack` |
| scan shift | 100 MHz, both modes timed | met | met | met | sign-off, `slack` |
| core clock, B0 | 1.125 GHz, setup slack >= 0 | +18.7 ps | +13.2 ps | +9.8 ps | B0 sign-off, `slack` |
| hold, B0 | slack >= 0 | +16.7 ps (FF) | +16.0 ps (FF) | +18.5 ps (FF) | B0 sign-off, `slack` |
| B0 ECO size | at most 3% of cells added, 5% moved | 0%, 0.065% | 0.015%, 0.008% | 0%, 0% (layout unchanged) | B0 sign-off, `frozen` and `goals`; `check-eco-limits` |
| throughput | 1 pixel per cycle | | | 100% | testbench workload |
| latency, window to averaging register | at most 28 cycles | | | 28 | `check-latency` |
| utilization | tile 52%, classifier 58% | 52.9% | 57.2% | | `check-utilization` |
| outline aspect | 1.2 to 1.4 | | | 1.296 | `check-outline` |
| channels between partitions | at most 12 um | | | 8.09 to 10.26 um | `check-outline` |
| keep-out, 40 x 40 um | no cells, no M1 to M4 | | | clean | `check-outline`, `check-top-routes` |
| pin sides | in west, out east, AHB and irq south | | | 0 off their edge | `check-outline` |
| scan chains | at most 300 flops | 12 chains, longest 251 | 12 chains, longest 190 | 80 chains in all, longest 274 | `check-scan-shift` |
| SLVT share, A0 and B0 | at most 32% (A0 goal 15%) | 0%, 0% | 0%, 0% | 0%, 0% | `check-cell-mix` |
| static IR drop, A0 and B0 | 3% per rail: 1% partition, 2% top | 0.51%, 0.53% | 0.14%, 0.14% | 1.54%, 1.58% | sign-off, `ir` |
| routing layers | partitions M1 to M6, top M1 to M7, power M8 and M9 | met | met | met | sign-off, `routing` |
| DRC | no class beyond a stock block's | 0 judged | 0 judged | 0 judged | sign-off, `drc`, on the windows it samples |
| coverage, lines and branches | at least 90% | 100%, 100% | 100%, 100% | 99.8%, 99.3% | sign-off, `coverage` |
| mutants caught, all and control | at least 85% and 70% | 29 of 30, 17 of 20 | 29 of 30, 16 of 20 | 29 of 30, 20 of 20 | sign-off, `mutants`; survivors in `doc/test_plan.rst` |
| flat timing, A0 and B0 | both modes, SS and FF | | | setup +29 ps and +13 ps, hold +8 ps and +8 ps (func); shift met | `check-flat-timing` |

The die of the top is 381.456 x 294.3 um (112,263 um2). The tile is
109.296 x 100.44 um and the classifier 91.152 x 42.66 um. The design holds
about 103,000 standard cells after routing (taps, fill and decap left out) and
36 SRAMs, against the estimate of 120,000: the tile measures 17,054 cells at
the widest interpolation weight allowed (6 bits, `runs/weight_bits.rst`).

## Status

Revision A0 is signed off: every level gives SIGNOFF PASS and every own check
passes. Revision B0 is not signed off in full: the tile and the classifier
give SIGNOFF PASS, and every own check passes, but the top's run is OPEN on
the two items that `signoff/pending` lists. The B0 ECO found nothing to change
at the top, whose A0 layout meets the B0 period at sign-off (+9.8 ps), and the
frozen check stops on a start that equals the final layout.

Closed at commit 1fd9414, whose layouts later commits leave unchanged:

- Specification, interface, design review, test plan and integration notes
  (`doc/`), the reference model and its cases, and the RTL of every level.
- The testbench: ten runs, all passing on the RTL and on the synthesized and
  routed netlists, with coverage and mutants in CI.
- The flow to GDS at every level, with partition views for the top, hand-off
  views, and the own checks of scan shift, four-state reset, latency, cell
  mix, utilization, outline and keep-out, top routes and flat timing.
- A0 at 1.08 GHz: SIGNOFF PASS at every level and every own check passing
  (`runs/lut_tile_routed.rst`, `runs/classifier_routed.rst`,
  `runs/zoom_top_routed.rst`).
- B0 at 1.125 GHz: one timing ECO on each routed A0 database (`make eco`,
  `flow/eco.tcl`), each level under its own configuration
  (`signoff/LEVEL_b0.toml`) with the locked limits, a `[frozen]` table and the
  ECO limits as goals (`runs/b0_eco.rst`).

Open, as `signoff/pending` lists it:

- `zoom_top_b0:frozen`, a fault of the command: it stops on a start equal to
  the final layout, which is the case when an ECO changes nothing. The own
  check `check-eco-limits` (`scripts/check_eco_limits.py`, seen failing on
  moved, added and missing inputs) stands in: no cell of the top was added,
  moved or resized for B0. It gives the partitions the same counts as the
  command's frozen check.
- `zoom_top_b0:goals`: the goals on the share of cells added and moved read
  figures that only the frozen check measures. `check-eco-limits` counts both
  as 0.

### Limits of the evidence

- The SRAMs have typical timing views only. Paths that touch them are derated
  by 10% each way and are estimates, as are the power and drop figures, which
  count each SRAM at its Liberty power plus 1.5 mW.
- The kit has no LVS deck: the sign-off traces the GDS's metal and vias to
  the cells' pins and extracts no device. The SRAMs are black boxes in the
  GDS, taken as their LEF pins.
- The DRC deck runs on the windows that the command samples (36 of 121 at the
  tile, 234 of 1,170 at the top), and markers of the rules that stock blocks
  also break are not judged.
- The sign-off's RTL-to-netlist comparison of the tile rests 120 of its 9,665
  compare points on 20,000 random cycles. The equivalence check in CI proves
  the placed tile's netlist equal to the RTL, with scan held off.
- The partitions' timing views state the hold needed at their inputs short
  of what flat timing finds, by about 38 ps at the tile's scan inputs, so the
  top's own sign-off can pass a hold miss inside a partition. Flat timing
  (`check-flat-timing`) is the judge there, and the south tiles' scan inputs
  carry buffers for it (`runs/zoom_top_routed.rst`).

### RTL freeze

The RTL is frozen at commit 8346076. The outline is fixed from the measured
areas and the utilization targets: a rectangle of 381.456 x 294.3 um
(112,263 um2, aspect 1.296), with the keep-out centred at 35% of the width and
40% of the height. After freeze an RTL change needs a reason from a report, a
review or a failing test.

## Use

The test command, which CI runs on a clean checkout, is

    .ci/run

It installs the packages it needs, prints the versions of the design tools and
runs `make ci`: the sign-off command's source, bench, coverage and mutant checks
at every level, the tile's flow through detailed placement with its
equivalence proof, the early sign-off of every level, and the floorplan and
scan check of the placed tile with its faulty inputs. It takes about six
minutes.

Other targets:

| Command | Does |
|---|---|
| `make layout LEVEL=lut_tile` | one level to GDS (`lut_tile`, `classifier`, `zoom_top`) |
| `make abstract LEVEL=lut_tile` | a level's LEF and a Liberty view per corner, each corner in a session of its own |
| `make eco LEVEL=lut_tile` | the B0 timing ECO of a level on its routed A0 database (partitions first) |
| `make handoff LEVEL=zoom_top` | the hand-off views in `build/handoff/LEVEL/`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make handoff-b0 LEVEL=zoom_top` | the same views of B0 in `build/handoff/LEVEL_b0/`; its SDC takes the B0 period from `CORE_PERIOD=888.9` |
| `make signoff` | every level of A0 and then of B0 from a clean checkout to GDS, the sign-off command on each, then the own checks |
| `make own-checks` | the own checks on the routed layouts |
| `make -f tests/checks.mk own-checks-faults-all` | each own check against its faulty inputs |
| `make picture LEVEL=zoom_top` | the layout picture |
| `make versions` | the design tools' versions |

Each stage saves its database under `build/LEVEL/` and reruns only when the
content of its inputs or settings changed.

## Tools

The project needs the `signoff` command (the sign-off of every level), the
synthesis, place-and-route, equivalence and simulation tools named in
`tools/README.rst` with their versions, OpenROAD (pictures and the own checks),
KLayout (the GDS merge), Verilator, GNU make and Python 3.11 or later. The kit
is ASAP7 as the OpenROAD flow scripts install it (`FLOW_HOME`, by default
`/opt/orfs/flow`).

## Layout of the repository

| Folder | Holds |
|---|---|
| `doc/` | specification, interface, design review, test plan, integration notes |
| `rtl/`, `sim/` | the RTL, and simulation models of the two SRAMs |
| `model/`, `tests/cases/` | the reference model and the cases it generates |
| `tb/` | the top-level testbench |
| `constraints/` | SDC by level, both modes |
| `flow/` | the layout stages and the floorplan, bump and GDS scripts |
| `scripts/`, `tests/` | the own checks and their faulty inputs |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `tools/` | all that names the design tools |
| `runs/` | the run table, run records and layout pictures |
