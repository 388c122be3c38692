# Ferrite-GLU

Ferrite-GLU is the vector gather load unit of one accelerator tile. The vector
core sends a gather of 32 indices in four 256-bit beats. The unit maps each
index through one of eight windows to a node, a 64-byte line and a word,
requests each line from the router once while it is in flight, and returns the
32 words as a vector of four 512-bit beats. The top level `ferrite_glu` holds
the front end, the strips, the lane store and four copies of the hardened
partition `merge_bank`, which merges lookups to lines in flight. The target is
ASAP7 at 800 MHz, setup at SS aged and hold at FF fresh and SS aged.

![ferrite_glu routed](runs/top_third_route.png)

The picture is the routed top (run record `runs/top_third_route.rst`): the
four partitions in one row across the middle, the lane store at the
north-west, flops in red, buffers in green, filler in grey.

**The design is not signed off.** Both levels are synthesized at full size
and placed within the placement target, and both are routed to GDS and
through a whole `signoff run`. The partition's run ends OPEN: 25 checks
pass, and slack and electrical are open on data slew (492 pins) and one
scan hop that misses hold at FF by 0.1 ps (`runs/merge_bank_port_chains.rst`).
The top's run, with the partition's views of the run before (same abstract),
ends FAIL with 24 checks passed, on slack, clocks, electrical and IR drop
(`runs/top_third_route.rst`). Its clock tree builder draws straight
links between branch points on both sides of the partition row, where the
top has no horizontal layer. Routed, those links detour by up to 160 um, so
the registers' clocks spread from 270 to 772 ps at SS, and setup misses by
234.8 ps, hold by 332.3 ps. The lane store's register files are fed through
too few M5 straps (5.5% VDD drop, estimate). The RTL is frozen at commit
c76a5ba. `signoff/pending` lists every miss.

## Targets and results

Every figure names its commit and run. Figures that rest on the SRAMs'
typical-only timing views are estimates.

| target | limit | measured | commit, run |
|---|---|---|---|
| Sustained throughput, four indices per line | at least 3.9 indices per cycle | 4.000 | c76a5ba, `make sim` test=workload; CI at 17a0050 |
| West beat to east request, idle unit | at most 11 cycles | 10 | c76a5ba, `make sim` test=latency; CI at 17a0050 |
| Partition setup at SS aged, placed | WNS at least -62 ps | +25.2 ps, hold +13.7 ps | `runs/merge_bank_first_route.rst` |
| Top setup at SS aged, placed | WNS at least -62 ps | -0.8 ps (one endpoint), hold +13.6 ps | ccd9b26, `runs/top_second_placement.rst` |
| Top setup at SS aged, placed, lane-store room and scan controls untimed | WNS at least -62 ps | -2.7 ps (one endpoint), hold +13.1 ps | 3818702, `runs/top_second_route.rst` |
| Partition setup and hold, routed and extracted | slack 0 | setup +8.6 ps at SS, hold -0.1 ps at FF (1 scan hop), estimates; miss | 6cac7a5, `runs/merge_bank_port_chains.rst` |
| Partition data transition | 100 ps at SS | 492 pins over, worst 305 ps; miss | 6cac7a5, `runs/merge_bank_port_chains.rst` |
| Partition routing and DRC | 0 | router 0; sign-off routing 6 of 6, drc 3 of 3, lvs 7 of 7 | 6cac7a5, `runs/merge_bank_port_chains.rst` |
| Partition global-route overflow | 0 | 0 | `runs/merge_bank_second_route.rst` |
| Top global-route overflow | 0 | 0 | 70e9fd2, `runs/top_third_route.rst` |
| Top routing and DRC | 0 | router 0 after six passes; sign-off routing 6 of 6, drc 3 of 3, lvs 7 of 7 | 70e9fd2, `runs/top_third_route.rst` |
| Top setup and hold, routed and extracted | slack 0 | setup -234.8 ps at SS (397 endpoints), hold -332.3 ps at SS and -246.7 ps at FF (3,302), estimates; miss | 70e9fd2, `runs/top_third_route.rst`, `signoff run` |
| Top data transition | 100 ps at SS | 1,917 pins over, worst 848.2 ps; miss | 70e9fd2, `runs/top_third_route.rst`, `signoff run` |
| Partition cells (plan 22,000) | size bar 66,000 logic cells | 22,649 logic cells | `runs/merge_bank_second_route.rst`; `signoff run` size passes |
| Top cells (plan corrected from 17,000) | size bar 51,000 logic cells | 50,898 logic cells | ccd9b26, `runs/top_second_placement.rst` |
| SLVT share per level | at most 32% of cells | partition 10.9% final, top 7.9% final | 6cac7a5, `runs/merge_bank_port_chains.rst`; 70e9fd2, `runs/top_third_route.rst` |
| Partition utilization at start | 52% | 51.5% | CI `check_floorplan.py` at 17a0050 |
| Channels between partitions | at most 12 um | 10 um | `runs/top_placement.rst` |
| Partition scan chains | at most 400 flops | 16 chains of 244 and 245 | CI `check_floorplan.py` at 17a0050 |
| Top scan chains | at most 400 flops | 47 chains of about 302 `clk_core` flops and one of 83 `pclk` flops | commit c4141b3 |
| Scan shift through every top chain | all chains | 112 of 112 on the final top with the partition's final netlist (29,953 flops) | 70e9fd2, `runs/top_third_route.rst` |
| Coverage | 90% of lines and branches | top 100% and 100% (883 lines, 384 branches), partition 100% | c76a5ba, `signoff run --only coverage` |
| Clock transition | 60 ps at every corner | partition 81.5 ps at SS (6 pins over), top 667.0 ps at SS (339 pins over); miss | `make bank-check-clock-slew` on the partition's third route; 70e9fd2, `runs/top_third_route.rst` |
| Clock trunks on their layers | partition M5-M6, top M6-M7 | partition 303.5 um, top 4,723.7 um of trunk on other layers; miss | `make bank-check-clock-trunk` on the partition's third route; 70e9fd2, `runs/top_third_route.rst` |
| Clock skew through the hierarchy | at most 100 ps | 2,748 register pairs over, worst 241.9 ps at SS (flat timing); miss | 70e9fd2, `runs/top_third_route.rst`, `make signoff-check-hierarchy_skew` |
| Static IR drop | 2% per rail (0.5% partition, 1.5% top) | partition 0.21% per rail; top 5.46% VDD, 7.56% VSS at the lane store; combined 1.84% VDD, 2.15% VSS; estimates; miss | 6cac7a5, `runs/merge_bank_port_chains.rst`; 70e9fd2, `runs/top_third_route.rst` |
| Layers | partition M1-M6, top M1-M7, M8-M9 power only | as set in both flows | CI `check_floorplan.py` |
| Die outline | 2:1, long axis east-west | 479.52 x 239.76 um (114,970 um2) | `runs/top_placement.rst`, outline unchanged since (`runs/top_second_route.rst`) |

## What is closed and what is open

Closed:
- Specification (`doc/specification.rst`), interface (`doc/interface.rst`),
  integration notes and the design review table, with the second review's
  three cases.
- Murphi models of the merge bank (`make model`, outside CI), the Python
  reference model with its cases (`tests/test_model.py`).
- RTL of both levels at full size, `ENTRIES` = 28.
- The self-checking testbench: eleven runs pass at both levels. Mutants: the
  top catches 29 of 30, merge_bank 28 of 30 (CI at 17a0050).
- Constraints by mode at both levels and the grade setup from the kit.
- Placement target at both levels (partition +25.2 ps, top -0.8 ps).
- The partition to GDS through detailed route, a flavour-swap ECO, final
  stage and views, and a whole `signoff run`. The ECO gives the response
  port chains their flavours from single-corner timing, which met setup at
  every corner (+8.6 ps at SS).
- The top to GDS: clock tree (one tree for its gates and registers, the
  partitions hung on it after), global route with no overflow, detailed
  route with no marker, final stage, and a whole `signoff run` with every
  miss in `signoff/pending`. The scan controls are untimed in the flow (the
  integration notes say the tester changes them only with the clocks
  stopped).
- RTL freeze at commit c76a5ba. A later RTL change needs a reason from a
  report, a review row or a failing test.
- Own checks: floorplan and scan targets, four-state simulation, scan shift
  through every chain of both levels, clock trunk, clock slew and SLVT share
  on both final layouts, flat timing, skew through the hierarchy and the
  combined IR drop on the final layouts. The last three were seen to fail
  on a planted input (`make signoff-own-faults`). `make signoff` has not run
  from a clean checkout to its end.
- The hand-off views of the top (`make top-views`: LEF abstract, Liberty at
  SS, TT and FF, GDS, netlists and SPEF of both levels, SDC), written from
  the third route. They carry the top's timing misses.
- Coverage in CI at both levels. The top's bump feed points are in its
  sign-off configuration (`signoff/ferrite_glu_bumps.toml`, generated by
  `flow/ferrite_glu/bumps.py`).

Open:
- The partition misses slew (492 pins), hold at FF by 0.1 ps on one scan
  hop, and its clock slew and trunk targets. Slew needs buffers, and
  buffers need a routing ECO that keeps the other wires. The latest such
  route (1,702 slew buffers, only the changed nets and their neighbours
  routed) stopped at 44 markers on M2 (`runs/merge_bank_port_chains.rst`).
- The top's clock tree. The partition row leaves the top only M7, which
  runs north-south, over x = 92 to 445 um, and the tree builder's links
  between branch points on both sides of it detour by up to 160 um when
  routed (`runs/top_third_route.rst`). The registers' clocks spread from
  270 to 772 ps at SS, which gives the setup (-234.8 ps), hold (-332.3 ps),
  port skew and hierarchy skew misses. A study at the clock-tree stage
  brought the registers within 66 ps at FF with delay buffers, chains
  stitched again after the tree and cloned gates (6,058 hold buffers, hold
  met), but setup stayed at -158.1 ps and nothing of it was routed. A
  hand-built trunk along the south strip routed nearly as drawn at global
  route and narrowed the registers to 126 ps at FF, but left 291 ps at SS,
  because the partitions hung on weak delay buffers. Neither is in the flow.
- The top's data slew (1,917 pins at SS) and its output setup from
  `rst_core_n`. Repair after global route is skipped, so the detours were
  never repaired. It was skipped for the scan-enable hold endpoints, which
  are untimed now. Judged on the global-route database, it takes the slew
  misses from 1,441 to 387 but leaves setup at -234.0 ps.
- The top's IR drop at the lane store (5.46% VDD, 7.56% VSS, estimate). Each
  register file takes its supplies through one or two 0.12 um M5 straps.
- The top's clock trunk (4,723.7 um off M6-M7) and clock slew (667 ps at
  one drain FIFO placed in the channel between two partitions).
- The drain crossbar's registered grant and the partition's ungated response
  register depart from the reviewed plan and have not been through the
  design review.

Known weaknesses:
- Three mutants survive in the CI run at 17a0050 that no port-level test can
  reach: an extra waiter-list read whose data is unused (merge_bank 11), a
  lost reset on a drain element register used only with its valid
  (merge_bank 19), and a clock-gate enable of the request strip left on out
  of reset (ferrite_glu 14). Earlier runs also left merge_bank 90, another
  unused waiter-list read.
- The bench cannot force two slots to complete in the same cycle from the
  ports, so the tie rule (lowest slot first) is checked only where the order is
  forced. Waiter write port occupancy (review row R3) is not measured.
- An in-range stray response to a PENDING or FULL entry cannot be told from a
  real fill. The router must never send one (see `doc/integration.rst`).
- The top was timed with the partition's views and also flat, with the
  partition's netlist and parasitics. Both give the same worst paths on this
  layout, which says little while the top's own tree dominates.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and rumur for `make model`. The kit is ASAP7 as
installed with OpenROAD-flow-scripts.

## Tests

The test command is

    bash .ci/run

which installs what is missing and runs `make test`: the bench, mutants and
coverage of both levels through `signoff run --only
lock,design,bench,mutants,coverage`, the model
tests, the partition flow through global placement with its health check,
`signoff run --early` on both levels and the floorplan check. It took 1,246 s
on four cores at commit 3401521.

Other targets: `make sim` (the bench without signoff), `make model`, `make top-views`,
`make four-state`, `make scan-shift-bank`, `make bank-place`, `make top-place`,
`make signoff` (every level to GDS and sign-off; not yet run from a clean checkout to its end).
Make `build/` a link to a scratch folder before a long run.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | design RTL, one module per file; `rtl/macro_models/` has the SRAM models |
| `tb/` | the top-level testbench |
| `model/`, `tests/` | Python reference model and its cases |
| `formal/` | Murphi models |
| `constraints/` | SDC of each level, both modes |
| `flow/` | flow scripts by level, shared scripts in `flow/common/` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification and notes |
| `runs/` | run records and the table of runs |
