# Ferrite-GLU

Ferrite-GLU is the vector gather load unit of one accelerator tile. The vector
core sends a gather of 32 indices in four 256-bit beats. The unit maps each
index through one of eight windows to a node, a 64-byte line and a word,
requests each line from the router once while it is in flight, and returns the
32 words as a vector of four 512-bit beats. The top level `ferrite_glu` holds
the front end, the strips, the lane store and four copies of the hardened
partition `merge_bank`, which merges lookups to lines in flight. The target is
ASAP7 at 800 MHz, setup at SS aged and hold at FF fresh and SS aged.

![merge_bank routed](runs/merge_bank_first_route.png)

The picture is the routed partition (run record
`runs/merge_bank_first_route.rst`): the two line buffers staggered on the
west and east sides, the waiter list at the south-east corner, flops in blue.

**The design is not signed off.** Both levels are synthesized at full size and
placed on their floorplans. The partition's first route reached GDS with no
DRC marker but missed setup by 50.7 ps on the response register's clock-gate
enable. That register now loads every cycle, and the partition's second run
reached detailed routing with setup positive after the clock tree, but was
stopped there (`runs/merge_bank_second_route.rst`). The top is placed and
misses the placement target on the drain crossbar loop; fences did not fix it
(`runs/top_fence.rst`). The drain crossbar now registers its grant, so the
loop no longer crosses the die twice in one cycle, but the top has not been
placed again.
No whole `signoff run` has been made at either level; `signoff/pending` lists
the misses.

## Targets and results

Every figure names its commit and run. Figures that rest on the SRAMs'
typical-only timing views are estimates.

| target | limit | measured | commit, run |
|---|---|---|---|
| Sustained throughput, four indices per line | at least 3.9 indices per cycle | 4.000 | 715d664, CI `signoff run --only bench`, test=workload |
| West beat to east request, idle unit | at most 11 cycles | 10 | 715d664, CI bench, test=latency |
| Partition setup at SS aged, placed | WNS at least -62 ps | +25.2 ps, hold +13.7 ps | `runs/merge_bank_first_route.rst` |
| Top setup at SS aged, placed | WNS at least -62 ps | -88.1 ps (-74.2 ps without the scan_in paths of the early view), miss | `runs/top_placement.rst` |
| Partition setup and hold, routed and extracted | slack 0 | first route: setup -50.7 ps, hold +4.8 ps (flow report, both corners, aged derates), miss; current netlist: +7.2 ps after the clock tree, not routed | `runs/merge_bank_first_route.rst`, `runs/merge_bank_second_route.rst` |
| Partition DRC and global-route overflow | 0 | 0 markers, overflow 0 | `runs/merge_bank_first_route.rst` |
| Top setup and hold, routed | slack 0 | open | not run |
| Partition cells (plan 22,000) | size bar 66,000 logic cells | 22,173 logic cells at 28 entries (first synthesis), 22,968 at 715d664 | `runs/entries_sizing.rst`, CI synthesis |
| Top cells (plan corrected from 17,000) | size bar 51,000 logic cells | 47,853 logic cells | `runs/top_synthesis.rst` |
| SLVT share per level | at most 32% of cells | partition 10.7% routed, top 6.8% placed | `runs/merge_bank_first_route.rst`, `runs/top_placement.rst` |
| Partition utilization at start | 52% | 51.7% | 715d664, CI `check_floorplan.py` |
| Channels between partitions | at most 12 um | 10 um | `runs/top_placement.rst` |
| Partition scan chains | at most 400 flops | 16 chains of 244 and 245 | 715d664, CI `check_floorplan.py`; `make scan-shift-bank` passes |
| Top scan chains | at most 400 flops | 47 chains of about 302 `clk_core` flops and one of 83 `pclk` flops, stitched in a trial run only | `runs/top_fence.rst` |
| Coverage | 90% of lines and branches | 100% and 100% at the top (848 lines, 360 branches), 100% at the partition | `signoff run --only coverage` at commit 9165cb7, now in CI |
| Max transition, data and clock | 100 ps and 60 ps at SS | open | clock slew check not run on the final partition |
| Clock trunks on their layers | partition M5-M6, top M6-M7 | partition: 317 um of trunk on M2-M4, miss | `runs/merge_bank_first_route.rst` |
| Clock skew through the hierarchy | at most 100 ps | open | not run |
| Static IR drop | 2% per rail (0.5% partition, 1.5% top) | open | not run |
| Layers | partition M1-M6, top M1-M7, M8-M9 power only | partition signals M1-M6 placed | CI `check_floorplan.py` |
| Die outline | 2:1, long axis east-west | 479.52 x 239.76 um | `runs/top_placement.rst` |

## What is closed and what is open

Closed:
- Specification (`doc/specification.rst`), interface (`doc/interface.rst`),
  integration notes and the design review table, with the second review's
  three cases.
- Murphi models of the merge bank (`make model`, outside CI), the Python
  reference model with its cases (`tests/test_model.py`).
- RTL of both levels at full size, `ENTRIES` = 28.
- The self-checking testbench: eleven runs pass at both levels. Mutants pass
  at both levels: ferrite_glu catches 29 of 30 and 20 of 20 in control logic,
  merge_bank 28 of 30 and 19 of 20 (CI run at commit 715d664).
- Constraints by mode at both levels, the grade setup from the kit, the
  partition flow through routing and GDS, and the top flow through placement.
- Own checks: floorplan and scan targets, four-state simulation
  (`make four-state`), scan shift through every partition chain
  (`make scan-shift-bank`). Scripts for flat timing, skew through the
  hierarchy and the combined IR drop, and `make signoff`, which builds both
  levels, runs `signoff` on each and writes `build/signoff/summary.txt`; each
  new script fails on its planted input (`make signoff-own-faults`), but none
  has run on a routed top.
- Coverage in CI at both levels.
- The top's scan ports carry 112 chains, 48 of them the top's own, so that no
  chain exceeds 400 flops.

Open:
- The partition's route of the current netlist, its ECO stage, timing views
  and a whole `signoff run` at either level. The response register change
  departs from the reviewed plan and has not been through the design review.
- The top's placement misses its target (-74.2 ps on the drain crossbar loop).
  Three fences failed (`runs/top_fence.rst`). The drain crossbar now registers
  its grant and gives each receive FIFO a two-entry head, which departs from
  the reviewed plan and has not been through the design review. The top has
  not been placed with this change. The top's clock tree and routing are not
  run, and its scan stitch is not committed to the flow yet, so
  `make scan-shift-top` fails.
- Flat timing, skew through the hierarchy, combined IR drop and the clock
  slew measurement have not run on final layouts. The top's bump feed points
  are not in its sign-off configuration.
- The hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) are not built.

Known weaknesses:
- Four mutants survive that no port-level test can reach: extra waiter-list
  reads whose data is unused (merge_bank 11 and 90), a lost reset on a drain
  element register used only with its valid (merge_bank 19), and a clock-gate
  enable of the request strip left on out of reset (ferrite_glu 14).
- The bench cannot force two slots to complete in the same cycle from the
  ports, so the tie rule (lowest slot first) is checked only where the order is
  forced. Waiter write port occupancy (review row R3) is not measured.
- An in-range stray response to a PENDING or FULL entry cannot be told from a
  real fill. The router must never send one (see `doc/integration.rst`).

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
`signoff run --early` on both levels and the floorplan check. It took 1,118 s
on four cores at commit a0dbe25.

Other targets: `make sim` (the bench without signoff), `make model`,
`make four-state`, `make scan-shift-bank`, `make bank-place`, `make top-place`,
`make signoff` (every level to GDS and sign-off; not yet run to the end).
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
