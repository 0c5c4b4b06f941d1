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
Every level carries spare cells in its base layers. Revisions A1 and B1 add
the bypass function (CTRL.BYPASS and ID 0x5A4D0A01) to the top of A0 and B0 by
a metal-only ECO on those spares.

![Routed top level](runs/zoom_top_routed.png)

The routed top (`make picture LEVEL=zoom_top`): the four tiles around the
process-monitor keep-out, the classifier north of them, the pixel input stage
in the corner west of it, the ensemble sum against the tiles' east face, and
the line buffers and the top's own logic in the east.

## Targets and results

Revision A0 unless stated, slow corner (SS, 0.63 V, 100 C) with 5% OCV. The
sign-off figures come from the recorded sign-off runs of the working build
of commit 8730529 (`runs/spare_cells.rst`, `runs/metal_eco.rst`), and
`runs/signoff.csv` holds the command's own record of each level and
revision. The own checks' figures come from the same build, and figures
marked (1.2) from release 1.2 (`runs/release_1_2.rst`). The release run of
release 1.3, commit 29c7968, gave every figure again from a clean checkout
(Status).

| Target | Required | `lut_tile` | `classifier` | `zoom_top` | Measured by |
|---|---|---|---|---|---|
| sign-off verdict, A0 and B0 | SIGNOFF PASS | PASS, PASS | PASS, PASS | PASS, PASS | sign-off command |
| sign-off verdict, A1 and B1 | SIGNOFF PASS | | | PASS, PASS | sign-off command |
| core clock, A0 | 1.08 GHz, setup slack >= 0 | +24.7 ps | +25.1 ps | +9.3 ps | sign-off, `slack` |
| hold, SS and FF | slack >= 0 | +8.1 ps (FF) | +10.8 ps (FF) | +13.7 ps (FF) | sign-off, `slack` |
| fabric clock | 400 MHz | | | met (in `slack`) | sign-off, `slack` |
| scan shift | 100 MHz, both modes timed | met | met | met | sign-off, `slack` |
| core clock, B0 | 1.125 GHz, setup slack >= 0 | +19.2 ps | +16.1 ps | +11.1 ps | B0 sign-off, `slack` |
| hold, B0 | slack >= 0 | +10.4 ps (FF) | +10.8 ps (FF) | +13.7 ps (FF) | B0 sign-off, `slack` |
| core clock and hold, A1 and B1 | as A0 and B0 | | | A1 +7.1 ps, +13.9 ps; B1 +8.6 ps, +13.8 ps | A1 and B1 sign-off, `slack` |
| B0 ECO size | at most 3% of cells added, 5% moved | 0.527%, 0.057% | 0.248%, 0.101% | 0.113%, 0.050% | B0 sign-off, `frozen` and `goals` |
| spare cells | about 1% to 2% of cells, R and L only | 208 (1.33%) | 192 (1.49%) | 288 (1.30%) | `build/LEVEL/spares.txt`, `runs/spare_cells.rst` |
| A1 and B1, metal only | base layers, pins, outline kept | | | kept; 56 spare gates, 6 spare buffers, 6 spare flip-flops | A1 and B1 sign-off, `frozen`; `runs/metal_eco.rst` |
| throughput | 1 pixel per cycle | | | 100% | testbench workload |
| latency, window to averaging register | at most 28 cycles | | | 28 | `check-latency` |
| utilization | tile 52%, classifier 58% | 50.9% | 57.1% | | the flow's final report; `check-utilization` (1.2: 50.4%, 56.6%) |
| outline aspect | 1.2 to 1.4 | | | 1.296 | `check-outline` |
| channels between partitions | at most 12 um | | | 8.10 to 11.88 um | `check-outline` |
| keep-out, 40 x 40 um | no cells, no M1 to M4 | | | clean | `check-outline`, `check-top-routes` |
| pin sides | in west, out east, AHB and irq south | | | 0 off their edge | `check-outline` |
| scan chains | at most 300 flops | 12 chains, longest 251 | 12 chains, longest 190 | 80 chains in all, longest 274 (A1 and B1: 276) | `check-scan-shift` |
| SLVT share, A0 and B0 | at most 32% (A0 goal 15%) | 0%, 0% | 0%, 0% | 0%, 0% | `check-cell-mix` |
| static IR drop, A0 and B0 | 3% per rail: 1% partition, 2% top | 0.52%, 0.54% | 0.21%, 0.22% | 1.49%, 1.53% | sign-off, `ir` |
| routing layers | partitions M1 to M6, top M1 to M7, power M8 and M9 | met | met | met | sign-off, `routing` |
| DRC | no class beyond a stock block's | 0 judged | 0 judged | 0 judged | sign-off, `drc`, on the windows it samples |
| coverage, lines and branches | at least 90% | 100%, 100% | 100%, 100% | 99.8%, 99.3% | sign-off, `coverage` |
| mutants caught, all and control | at least 85% and 70% | 29 of 30, 17 of 20 | 29 of 30, 16 of 20 | 29 of 30, 20 of 20 | sign-off, `mutants`; survivors in `doc/test_plan.rst` |
| flat timing, A0, B0, A1, B1 | both modes, SS and FF | | | func setup +9, +11, +7, +9 ps; FF hold +8, +10, +8, +10 ps; shift met | `check-flat-timing` |
| timing views against flat timing, every revision | at most 5 ps optimistic, 10 ps pessimistic in func | within | within | within | `check-views` |
| hand-off LEF, every revision | keep-out free on M1 to M4, outline, pin sides, M9 supply pins | | | met | `check-lef` |
| monitor corridor, every revision | 15 M7 tracks to the south edge and the via stacks reserved, nothing of the top in them | | | met | `check-corridor` |

The die of the top is 381.456 x 294.3 um (112,263 um2). The tile is
109.296 x 100.44 um and the classifier 91.152 x 42.66 um. The design holds
about 95,000 standard cells after routing (taps, fill and decap left out) and
36 SRAMs, against the estimate of 120,000: the tile measures 15,482 cells at
the widest interpolation weight allowed (6 bits, `runs/weight_bits.rst`).
Release 1.1 held about 103,000, of which 16,715 were the hold repair's
buffers, against 6,913 now (`runs/hold_repair.rst`).

## Status

The design is signed off in all four revisions. Every level carries spare
cells in its base layers, and on those layouts A0 and B0 give SIGNOFF PASS at
every level (`runs/spare_cells.rst`). Revisions A1 and B1 make the bypass
function by a metal-only ECO on the routed top of A0 and B0
(`make eco-metal`, `runs/metal_eco.rst`), and give SIGNOFF PASS with their
base layers, pins and outline frozen and their netlists proved equal to the
bypass function. All eight configurations are recorded in `runs/signoff.csv`
from the working build of commit 8730529, and `signoff/pending` is empty.
Every own check passes on A0, B0, A1 and B1, on that build and in the release
run.

Two changes since the first release run of release 1.3 (commit a2ed33e)
closed its open items. The ECO now writes a root as its base net combined
with a small function of nets that the base already has, so the read-back
logic of the new register bit takes four signals a bit instead of the read
multiplexer's cone, and all but one gate of it fits beside the register
file (56 spare gates and 6 buffers, against 78 and 13). And a spare cluster that falls in a
channel between two partitions moves to the channel's end, which took the
register file's second cluster out of the channel between the south tiles
and cleared `check-top-routes`.

Release 1.3 is commit 29c7968: one `make signoff SIGNOFF_FLAGS=--release` on
a clean checkout of it built all eight configurations, gave SIGNOFF PASS as
release runs for every one with the working build's figures and layouts, and
passed every own check (`runs/release_1_3.rst`, which also keeps the first
release run, of commit a2ed33e). Release 1.2 (commit 60b9d25, `runs/release_1_2.rst`) is
rebuilt from its commit as the earlier releases are: check out the commit
into a clean folder, link `build/` to an empty folder, and run
`make signoff`. Release 1.1 is commit f0d91e7 (`runs/release_1_1.rst`) and
release 1.0 commit e55fc25 (`runs/release_1_0.rst`).

Closed:

- Specification, interface, design review, test plan and integration notes
  (`doc/`), the reference model and its cases, and the RTL of every level.
- The testbench: ten runs of the base function, all passing on the RTL and on
  the synthesized and routed netlists, and twelve of the bypass function
  (`test=bypass`, `test=bypass_reset`), with coverage and mutants of both
  functions in CI.
- The bypass function (CTRL.BYPASS, ID 0x5A4D0A01) in the RTL under the
  define `ZOOM_BYPASS`, given by `designs/zoom_top_bypass.json`; without it the
  base synthesizes to the same netlist as before. The design review of the
  change is in `doc/design_review.rst` (T1 to T8).
- Spare cells in the base layers of every level (`flow/spares.tcl`,
  `runs/spare_cells.rst`): 208 in each tile, 192 in the classifier and 288 at
  the top, listed with their places in `doc/integration.rst`.
- The flow to GDS at every level, with timing views for the top and the SoC,
  hand-off views, and the own checks of scan shift, four-state reset,
  latency, cell mix, utilization, outline and keep-out, top routes, flat
  timing, the views against flat timing, the hand-off LEF and the monitor's
  corridor.
- A0 at 1.08 GHz: SIGNOFF PASS at every level (`runs/lut_tile_routed.rst`,
  `runs/classifier_routed.rst`, `runs/timing_views.rst`).
- B0 at 1.125 GHz: one timing ECO on each routed A0 database (`make eco`,
  `flow/eco.tcl`), each level under its own configuration
  (`signoff/LEVEL_b0.toml`) with the locked limits, a `[frozen]` table and the
  ECO limits as goals (`runs/b0_eco.rst`). At the top the ECO adds 0.113% of
  the cells and moves 0.050%.
- The metal-only ECO of A1 and B1 as a scripted stage (`make eco-metal`:
  `flow/eco_patch.py`, `flow/eco_metal.tcl`, `flow/eco_chains.py`): 56 spare
  gates, 6 spare buffers and 6 spare flip-flops, every new flip-flop in a
  chain of its domain, routing clean, and SIGNOFF PASS of A1 at 1.08 GHz and
  B1 at 1.125 GHz (`runs/metal_eco.rst`).
- Hold repair (`runs/hold_repair.rst`): the scan chains walk each clock branch
  before they cross to the next, and the top's chains take gated branches
  whole; each partition's repair margin comes from the measured difference
  between the flow's hold and the sign-off's (8 ps in the tile, 6 ps in the
  classifier, 15 ps kept at the top for its port paths).
- The top's floorplan holds the pixel input stage beside its west pins
  (`runs/input_stage.rst`) and the ensemble sum against the cluster's east
  face, and widens the channel between the west and east tiles to 11.9 um
  (`runs/hold_repair.rst`).
- The timing views are timed on the sign-off's own extraction, one corner a
  session, and take each input of a gate alone, as the sign-off does
  (`runs/timing_views.rst`, `runs/view_gate_inputs.rst`). In release 1.2
  every port of every view lay within 0.9 ps optimistic and 2.6 ps pessimistic
  of flat timing in the functional mode; in release 1.3 `check-views` passes
  at every revision within its tolerance of 5 ps optimistic and 10 ps
  pessimistic.
- The hand-off LEF of the top leaves the process-monitor keep-out free on M1
  to M4 and shows the exact shapes of M5 to M9. The top reserves 15 M7 tracks
  from the keep-out's centre line to the south edge, and the via stacks on M5
  and M6, for the monitor's wiring (`doc/integration.rst`).

Open: nothing stands in `signoff/pending`.

### Limits of the evidence

- The SRAMs have typical timing views only. Paths that touch them are derated
  by 10% each way and are estimates, as are the power and drop figures, which
  count each SRAM at its Liberty power plus 1.5 mW.
- The kit has no LVS deck: the sign-off traces the GDS's metal and vias to
  the cells' pins and extracts no device. The SRAMs are black boxes in the
  GDS, taken as their LEF pins.
- The DRC deck runs on the windows that the command samples (36 of 121 at the
  tile, 36 of 50 in the classifier, 234 of 1,170 at the top), and markers of
  the rules that stock blocks also break are not judged.
- The sign-off's RTL-to-netlist comparison proves the next states of 2,757
  of the tile's 3,008 registers and 1,688 of the classifier's 2,312; the rest
  rest on 64 random runs of 20,000 cycles with no difference (release 1.3).
  The equivalence check in CI proves the placed tile's netlist equal to the
  RTL, with scan held off.
- The timing views are written in the functional mode, since the sign-off
  takes one view a corner for both modes. In shift they are up to 109 ps
  pessimistic at the tile's table-load inputs and still time functional ports
  that flat timing leaves untimed there.
- The tile's hold at FF is +8.1 ps at sign-off on the layout with spares. Its
  repair margin of 8 ps rests on differences between the flow's and the
  sign-off's hold measured on three layouts (at most 5.2, 6.5 and 7.2 ps).
- The tile's utilization is 50.9%, within the 2-point band of its 52% target
  that `check-utilization` allows. Its chains stay cut by place, since cut by
  clock branch they would take out 400 more hold buffers and leave 49.8%.
- The top keeps a hold margin of 15 ps because, with both corners in one
  session, the flow counts port budgets from another register than the
  sign-off does at FF, and read port paths up to 12.8 ps better in release 1.1.
- The setup figures of single layouts scatter by about 20 ps when the scan
  order or the floorplan changes, so the trials in `runs/hold_repair.rst` mark
  trends in buffer counts and overflow more than in slack.
- The cut points of the metal-only patch and the supports of its rectified
  roots rest on random simulation (the support of read-data bit 1 on 16
  vectors where the netlists differ); the sign-off's equivalence check of A1
  and B1 against the bypass netlist is the proof. A spare flip-flop's clock
  comes from a leaf of its sibling register.
- The top's setup at sign-off fell from +48.9 to +9.3 ps in A0 when the spare
  clusters moved out of the channel, through a different global placement;
  it is met, with less margin for later changes.
- `make -n` at the top level runs the partitions' stages for real, since the
  partitions' make is started without the flags of the top's.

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
at every level and of the bypass function, the tile's flow through detailed placement with its
equivalence proof, the early sign-off of every level, and the floorplan and
scan check of the placed tile with its faulty inputs. It took 12 minutes
on a clean checkout of commit 5d93cd7.

Other targets:

| Command | Does |
|---|---|
| `make layout LEVEL=lut_tile` | one level to GDS (`lut_tile`, `classifier`, `zoom_top`) |
| `make abstract LEVEL=lut_tile` | a level's LEF and a Liberty view per corner, each corner in a session of its own, on the parasitics of a parasitics-only run of the sign-off command |
| `make eco LEVEL=lut_tile` | the B0 timing ECO of a level on its routed A0 database (partitions first) |
| `make handoff LEVEL=zoom_top` | the hand-off views in `build/handoff/LEVEL/`: GDS, LEF, Liberty per corner, netlist with its scan chains, SPEF, SDC |
| `make handoff-b0 LEVEL=zoom_top` | the same views of B0 in `build/handoff/LEVEL_b0/`; its SDC takes the B0 period from `CORE_PERIOD=888.9` |
| `make handoff-signoff LEVEL=zoom_top` | after the level's sign-off run, the SDC of each mode and corner as the sign-off applied it and the SPEF of each corner, into the same folder (`handoff-signoff-b0` for B0) |
| `make synth-bypass LEVEL=zoom_top` | the bypass function's netlist (`designs/zoom_top_bypass.json`) |
| `make eco-metal LEVEL=zoom_top` | A1 and B1: the metal-only ECO of the bypass function on the routed A0 and B0 top |
| `make handoff-a1 LEVEL=zoom_top` | the hand-off views of A1 in `build/handoff/zoom_top_a1/` (`handoff-b1` for B1) |
| `make signoff` | every level of A0 and then of B0 from a clean checkout to GDS, then A1 and B1, the sign-off command on each, then the own checks |
| `make own-checks` | the own checks on the routed layouts |
| `make -f tests/checks.mk own-checks-faults-all` | each own check against its faulty inputs |
| `make hold-table LEVEL=zoom_top` | the routed level's hold buffers by the pins they serve, with each end's hold before repair and the flow's hold against the last sign-off's |
| `make -f tests/checks.mk monitor-tracks LAYOUT_NAME=final` | the free routing tracks over the process-monitor keep-out and to the die edges, a measurement (`LAYOUT_NAME=b0/final` for B0) |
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
