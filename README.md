# Ferrite-GLU

Ferrite-GLU is the vector gather load unit of one accelerator tile. The vector
core sends a gather of 32 indices in four 256-bit beats. The unit maps each
index through one of eight windows to a node, a 64-byte line and a word,
requests each line from the router once while it is in flight, and returns the
32 words as a vector of four 512-bit beats. The top level `ferrite_glu` holds
the front end, the strips, the lane store and four copies of the hardened
partition `merge_bank`, which merges lookups to lines in flight. The target is
ASAP7 at 800 MHz, setup at SS aged and hold at FF fresh and SS aged.

![ferrite_glu, seventh build of the repaired RTL after detailed route](runs/repaired_top_seventh_build_route.png)

The picture is the top of the repaired RTL after detailed route and fill,
on the partition's views of commit 391a18a (run record
`runs/repaired_top_seventh_build.rst`): the four partitions in one row
across the middle with empty channels between them, the lane store's
register files in a column at the north-west, the drain FIFOs and the
repeater chains in the west region, flops red, clock gates yellow,
buffers green, other cells blue, filler light grey.

**The top is not signed off, and release 1.0 is not made.** The RTL mends
two faults that showed at the ports of `ferrite_glu` with legal input
(rows F1 to F4 of *Ferrite-GLU design review*, run record
`runs/window_set_repair.rst`):
- A beat accepted before a `WIN_CTRL` write, and not held, could be
  translated with the new window set. The input stage writes the window's
  active set at each handshake into one of two set registers, and
  address stage A uses the set of its own beat.
- A read pending at a core reset could end with `apb_pslverr` = 0 and
  data 0. No register that crosses between the clocks is loaded during a
  reset.

No layout of the repaired RTL is signed off. Its state:
- Bench at commit ae77e24: 12 of 12 runs pass, with the directed tests of
  both faults, which fail on the RTL before the repair. Mutants 29 of 30
  and 20 of 20, coverage and the size check (50,659 of at most 51,000
  logic cells) pass.
- The partition's RTL is unchanged. Its last finished layout is its build
  of commit 391a18a (`runs/merge_bank_clock_slew.rst`): `signoff run`
  ends SIGNOFF PASS (29 groups, the lock compared), setup meets by
  +3.3 ps at SS and hold by +4.0 ps at FF, no pin of its tree is over
  60 ps at any corner, and port skew reads 53.8 ps at SS. Its hand-off
  views are written from that build.
- The top's seventh build of the repaired RTL, on those partition views,
  ran at commit 395fa79 (`runs/repaired_top_seventh_build.rst`).
  Placement meets setup at SS by +15.1 ps, the global route has no
  overflow (22.74% of resources), and the detailed route ends with 0
  violations after 14 passes. The first ECO round's passes, each corner
  and mode in a session of its own on the route's extraction, bring
  setup at SS from -98.1 to +10.8 ps and hold at FF to +1.9 ps. The
  round's route then ended with one marker after 30 passes (M4 spacing
  between a resized repeater's net and the edge of `u_bank0`), and a
  round stops on any marker, so the build stopped in its first ECO round
  at commit 395fa79. A trial on the round's database that took the
  wire off that net and routed it again ended with one marker of the same
  kind on it, further down the same edge, so the cause is open, and the
  next `make top-eco`, which runs the first round again, is expected to
  stop in the same place. After a fix there,
  the second and third rounds, `make top-crossing`, `make top-feed`,
  `make top-port`, `make top-final`, `make top-views` and `make signoff`
  follow.
- The top's last finished layouts are of the RTL before the repair, and
  both faults are in them: the seventh route, which `signoff run` passed
  (commits cb022a5 and 716e085, `runs/top_skew_wire_models.rst`, hand-off
  manifest commit 8319c97), and the clean build of commit b21d9b5, whose
  release run failed on port skew at SS alone (69.1 ps against 62.5 ps,
  `runs/clean_make_signoff.rst`). The top's layout rows in the table
  below are of those builds unless they say "repaired RTL".
- From an empty `build/` the flow takes about 14 hours on the machine of
  the seventh build: the partition about 2 hours, the top to its clock
  tree 40 minutes, global route 2 hours, detailed route 50 minutes at 14
  threads, the ECO rounds about 1 hour 30 minutes each, the crossing and feed stages about 2 hours 35
  minutes (the clean build's times), the port stage, which has not run in
  full, and the final stage, views and sign-off about 40 minutes. A
  working session is 8 hours, so the layout needs a machine that keeps
  its build folder between sessions. Each stage and each ECO round leaves
  a marker, and a build stopped between them goes on from the next.

The RTL is frozen at commit ae77e24.

## Targets and results

Every figure names its commit and run. Figures that rest on the SRAMs'
typical-only timing views are estimates. Rows of the top's layout name runs
of the RTL before the repair (commit c76a5ba) unless they name commit
ae77e24 or a later one.

| target | limit | measured | commit, run |
|---|---|---|---|
| Sustained throughput, four indices per line | at least 3.9 indices per cycle | 4.000 | ae77e24, `make sim` test=workload and `signoff run --only bench` |
| West beat to east request, idle unit | at most 11 cycles | 10 | ae77e24, `make sim` test=latency and `signoff run --only bench` |
| Partition setup at SS aged, placed | WNS at least -62 ps | +25.2 ps, hold +13.7 ps | `runs/merge_bank_first_route.rst` |
| Top setup at SS aged, placed | WNS at least -62 ps | -0.8 ps (one endpoint), hold +13.6 ps | ccd9b26, `runs/top_second_placement.rst` |
| Top setup at SS aged, placed, repaired RTL | WNS at least -62 ps | +15.1 ps (no endpoint), hold +13.0 ps, on the partition's views of 391a18a, with the core reset inverter split and the lane store's strip spread | 395fa79 (flow of c481236, RTL of ae77e24), `runs/repaired_top_seventh_build.rst` |
| Top setup at SS aged, placed, lane-store room and scan controls untimed | WNS at least -62 ps | -2.7 ps (one endpoint), hold +13.1 ps | 3818702, `runs/top_second_route.rst` |
| Top setup at SS aged, placed, channels without rows | WNS at least -62 ps | -3.7 ps (two endpoints), hold +13.6 ps | 2fe24f8, placement of `runs/top_fourth_route.rst` |
| Partition setup and hold, routed and extracted | slack 0 | setup +6.1 ps at SS, hold +7.9 ps at FF, every corner and mode met | b93b4b0, `runs/merge_bank_fifth_route.rst`, `signoff run` PASS |
| Partition setup and hold, clean build | slack 0 | setup +6.5 ps at SS, hold +7.1 ps at FF; `signoff run --release` PASS (29 groups) | stages of 79dddfb and 716e085; b21d9b5 release run, `runs/clean_make_signoff.rst` |
| Partition setup and hold, stronger tree buffers | slack 0 | setup +3.3 ps at SS, hold +4.0 ps at FF (+7.3 ps in shift), every corner and mode met; `signoff run` PASS (29 groups) | 391a18a, `runs/merge_bank_clock_slew.rst` |
| Partition data transition | 100 ps at SS | 0 pins over at every corner | b93b4b0, `runs/merge_bank_fifth_route.rst`, `signoff run` PASS |
| Partition routing and DRC | 0 | router 0 after the ECO's incremental route; sign-off routing, drc and lvs pass | b93b4b0, `runs/merge_bank_fifth_route.rst`, `signoff run` PASS |
| Partition global-route overflow | 0 | 0 | `runs/merge_bank_second_route.rst` |
| Top global-route overflow | 0 | 0 (24.2% of resources) | ae7a279, `runs/top_seventh_route.rst` |
| Top global-route overflow, clean build | 0 | 0 | 5bf96ff, `runs/clean_make_signoff.rst` |
| Top global-route overflow, repaired RTL | 0 | 0 (22.74% of resources); after its repair setup -37.19 ps (30 endpoints) in the flow's two-corner report, worst at the response port's clock gate; hold repaired to its 12 ps margin but one endpoint (0.2 ps short) | 395fa79, `runs/repaired_top_seventh_build.rst` |
| Top routing and DRC, repaired RTL | 0 | router 0 after 14 passes; the first ECO round's route 1 marker after 30 passes (M4 spacing at the edge of `u_bank0`), where the build stopped; a trial that routed its net again left one marker of the same kind; the later rounds, stages and sign-off have not run | 395fa79, `runs/repaired_top_seventh_build.rst` |
| Top routing and DRC | 0 | router 0 after 27 passes (`runs/top_seventh_route.rst`), ECO routes 0 after 10, 6 and 4 passes; sign-off routing 6 of 6, drc 3 of 3, lvs 7 of 7 | ae7a279, cb022a5, 716e085, `runs/top_skew_wire_models.rst`, `signoff run` PASS |
| Top routing and DRC, clean build | 0 | router 0 after 9 passes; the ECO rounds', crossing and feed stages' routes 0; sign-off routing 6 of 6, drc 3 of 3 (0 violations), lvs 7 of 7 | b21d9b5 release run, `runs/clean_make_signoff.rst` |
| Top setup and hold, routed and extracted | slack 0 | setup +6.1 ps at SS, hold +2.3 ps at FF, every corner and mode met (sign-off slack 36 of 36); flat timing setup +6.1 ps, hold +0.6 ps; estimates | 716e085, `runs/top_skew_wire_models.rst`, `signoff run` PASS |
| Top setup and hold, clean build | slack 0 | setup +5.3 ps at SS, hold +5.2 ps at FF, every corner and mode (sign-off slack 36 of 36); flat timing setup +5.3 ps, hold -4.7 ps at FF on five input paths into the lane store, miss; estimates | b21d9b5 release run, `runs/clean_make_signoff.rst` |
| Top data transition | 100 ps at SS | 0 pins over at every corner (sign-off electrical 13 of 13) | 716e085, `runs/top_skew_wire_models.rst`, `signoff run` PASS |
| Top data transition, clean build | 100 ps at SS | 0 pins over at every corner (sign-off electrical 13 of 13) | b21d9b5 release run, `runs/clean_make_signoff.rst` |
| Port skew | port registers within 62.5 ps of their mean | top passes (sign-off clocks group); partition 57.1 ps at SS, 0 of 806 over | 716e085, `runs/top_skew_wire_models.rst`; b93b4b0, `runs/merge_bank_fifth_route.rst`, `signoff run` PASS |
| Port skew, partition with stronger tree buffers | port registers within 62.5 ps of their mean | 53.8 ps at SS (sign-off clocks group passes) | 391a18a, `runs/merge_bank_clock_slew.rst`, `signoff run` PASS |
| Port skew, clean build | port registers within 62.5 ps of their mean | top 69.1 ps at SS, 126 of 2,272 port registers over, miss (41.9 ps at TT, 31.2 ps at FF); partition passes | b21d9b5 release run, `runs/clean_make_signoff.rst` |
| Partition cells (plan 22,000) | size bar 66,000 logic cells | 22,649 logic cells | `runs/merge_bank_second_route.rst`; `signoff run` size passes |
| Top cells (plan corrected from 17,000) | size bar 51,000 logic cells | 50,659 logic cells (`signoff run --only size` passes) | ae77e24, `runs/window_set_repair.rst` |
| SLVT share per level | at most 32% of cells | partition 10.9%, top 9.3% | b93b4b0, `runs/merge_bank_fifth_route.rst`; 716e085, `runs/top_skew_wire_models.rst` |
| SLVT share per level, clean build | at most 32% of cells | partition 10.9%, top 10.2% | b21d9b5 release run, `runs/clean_make_signoff.rst` |
| Partition utilization at start | 52% | 51.5% | CI `check_floorplan.py` at 17a0050 |
| Channels between partitions | at most 12 um | 10 um | `runs/top_placement.rst` |
| Partition scan chains | at most 400 flops | 16 chains of 244 and 245 | CI `check_floorplan.py` at 17a0050 |
| Top scan chains | at most 400 flops | 47 chains of about 302 `clk_core` flops and one of 83 `pclk` flops | commit c4141b3 |
| Scan shift through every chain | all chains | top 112 of 112 (29,953 flops, with the partition's fifth-route netlist); partition 16 of 16 on its fifth route | 22ea4be, `runs/top_seventh_route.rst`; b93b4b0, `runs/merge_bank_fifth_route.rst` |
| Scan shift through every chain, clean build | all chains | top 112 of 112 (29,953 flops), partition 16 of 16 (3,909 flops) | b21d9b5 release run, `runs/clean_make_signoff.rst` |
| Coverage | 90% of lines and branches | top 100% and 100% (883 lines, 384 branches), partition 100% | c76a5ba, `signoff run --only coverage` |
| Clock transition | 60 ps at every pin of the tree, every corner | sign-off clocks group passes at both levels (top 53.9 ps at TT); own check over every tree pin: partition 13 pins over at SS (64.6 ps, leaf buffer inputs), TT and FF pass; top 121 pins over at SS (99.3 ps), 57 at TT (96.0 ps), 49 at FF (95.7 ps); miss. One more ECO round with the branch step on that database: 25 at SS (97.5 ps), 7 at TT, 7 at FF, with setup and hold misses for later rounds | b93b4b0, `runs/clock_slew_check.rst`; 716e085, `runs/top_skew_wire_models.rst`; 9baef53, `runs/top_trunk_branches.rst` |
| Clock transition, partition with stronger tree buffers | 60 ps at every pin of the tree, every corner | own check over 5,666 tree pins: 0 over, 58.0 ps at SS, 53.9 ps at TT, 52.5 ps at FF | 391a18a, `runs/merge_bank_clock_slew.rst` |
| Clock transition, clean build | 60 ps at every pin of the tree, every corner | sign-off clocks group at TT 43.9 ps over 14,327 pins; own check over every tree pin: top 10 pins over at SS (89.0 ps), 3 at TT (80.5 ps), 3 at FF (80.1 ps); partition 13 at SS (64.3 ps); miss | b21d9b5 release run, `runs/clean_make_signoff.rst` |
| Clock trunks on their layers | partition M5-M6, top M6-M7 | partition 219.4 um (three attempts), top 1,599.4 um of trunk on other layers away from pins (1,556.1 um after the branch round); miss | b93b4b0, `runs/merge_bank_fifth_route.rst`; 716e085, `runs/top_skew_wire_models.rst`; 9baef53, `runs/top_trunk_branches.rst` |
| Clock trunks on their layers, clean build | partition M5-M6, top M6-M7 | partition 224.0 um, top 1,627.7 um on other layers away from pins; miss | b21d9b5 release run, `runs/clean_make_signoff.rst` |
| Clock skew through the hierarchy | at most 100 ps | 93.5 ps at worst over 6,680 register pairs at SS (flat timing) | 716e085, `runs/top_skew_wire_models.rst`, `make signoff-check-hierarchy_skew` |
| Clock skew through the hierarchy, clean build | at most 100 ps | 92.7 ps at worst over 6,680 register pairs at SS | b21d9b5 release run, `runs/clean_make_signoff.rst` |
| Static IR drop | 2% per rail (0.5% partition, 1.5% top) | partition 0.21% VDD, passes; top VDD 1.02%, VSS 1.21%, passes; combined worst 0.81%, passes; estimates | b93b4b0, `runs/merge_bank_fifth_route.rst`; 716e085, `runs/top_skew_wire_models.rst`, `signoff run` PASS |
| Static IR drop, clean build | 2% per rail (0.5% partition, 1.5% top) | partition 0.21%, top 1.22% (sign-off ir), combined worst 0.81%; estimates | b21d9b5 release run, `runs/clean_make_signoff.rst` |
| Layers | partition M1-M6, top M1-M7, M8-M9 power only | as set in both flows | CI `check_floorplan.py` |
| Die outline | 2:1, long axis east-west | 479.52 x 239.76 um (114,970 um2) | `runs/top_placement.rst`, outline unchanged since (`runs/top_second_route.rst`) |

## What is closed and what is open

Closed:
- Specification (`doc/specification.rst`), interface (`doc/interface.rst`),
  integration notes and the design review table, with the second review's
  three cases and a third review, by reading, of the registered drain grant
  and the ungated response register (rows D1 to D6, no fault a port can
  observe). Its two pending covers are made: a formal proof of the drain
  receive FIFO against a queue model (`make formal-drain`, in CI, with a
  planted fault that it catches) and a bench of the drain credit loop
  (9 cycles, 0.889 pairs a cycle, `make drain-loop`).
- Murphi models of the merge bank (`make model`, outside CI), the Python
  reference model with its cases (`tests/test_model.py`).
- RTL of both levels at full size, `ENTRIES` = 28, frozen at commit ae77e24
  (c76a5ba with the window set and APB bridge repair).
  A later RTL change needs a reason from a report, a review row or a
  failing test.
- The self-checking testbench: twelve runs pass at the top and eleven at
  the partition, with the
  tie rule judged and waiter write occupancy measured (0.500). Mutants: the
  top catches 29 of 30, merge_bank 28 of 30.
- Constraints by mode at both levels and the grade setup from the kit,
  which stops with the name of any kit file it misses
  (`make grade-setup-fault`).
- Placement target at both levels (partition +25.2 ps, top -3.7 ps on the
  floorplan of commit 2fe24f8).
- The top's clock structure by script (trunk, regions, partition taps,
  balance, scan chains by leaf), repair after global route at both levels,
  and the top's channels kept free of cells.
- The partition `merge_bank`: SIGNOFF PASS on its fifth route (28 groups,
  `runs/merge_bank_fifth_route.rst`), with its ECO stage that judges each
  edit one corner and mode a session, as sign-off does, and routes only the
  nets it touches. SIGNOFF PASS again (29 groups, the lock compared) on
  its build of commit 391a18a (`runs/merge_bank_clock_slew.rst`), whose
  tree has no pin over 60 ps at any corner and whose ECO brings the port
  registers within 57 ps of their mean on the old wires.
- The clean build (`runs/clean_make_signoff.rst`): both levels from an
  empty `build/` to GDS with make's own targets, the top through its ECO
  rounds and two stages after them: the crossing stage, which turned the
  49 repeater chains that crossed the partition row up a channel round
  past its west end (data pins over 100 ps at SS from 60 to 2), and the
  feed stage (setup at SS from -25.6 to +5.3 ps). The partition's release
  run passes there.
- The top to GDS with the signed-off partition merged, through its ECO
  stage in three rounds (`runs/top_eco_skew_round.rst`, and the third round
  again at commit 716e085 in `runs/top_skew_wire_models.rst`): `signoff
  run` ends SIGNOFF PASS (29 groups), setup and hold meet at every corner
  and mode, no data pin is over 100 ps and no register clock pin over 60 ps
  at TT. The ECO routes every net that it changes off M2 and M3, cuts long
  wires at a row on the midpoint or at a corner of the wire's box, makes
  trunk drivers over the slew limit stronger, moves a leaf buffer that
  stands more than 10 um from its registers to them, and in its third round
  reads flat timing at SS and brings every boundary register pair under
  100 ps of skew (93.5 ps at worst, was 113.8 ps): it gives late top
  registers leaves of their own, hung beside a tap further up their clock
  path, with the new wires modelled, and removes the leaves it leaves
  without a load. The top's IR drop passes with the bump plan from the north-west
  corner (`runs/top_bump_plan.rst`), and flat timing passes.
- Own checks on the final layouts: flat timing, skew through the hierarchy,
  combined IR drop, clock trunk and clock slew and SLVT share of both
  levels, scan shift through every chain, four-state simulation, floorplan
  and scan targets, each seen to fail on a planted input. The clock slew
  check that reads every pin of the tree (commit 279d27f) was seen to fail
  on the sixth route and on a missing parasitics file; its planted fault
  (`make bank-own-checks-faults`) ran again on the partition's build of
  commit 391a18a, where it fails at every corner (2,448 pins over 60 ps
  at SS). The check fails when any corner or mode fails. `make signoff`
  has not run from a clean checkout to its end.
- Hand-off: `make handoff` gathers GDS, LEF, Liberty at SS, TT and FF,
  netlists with and without physical-only cells, SPEF, an SDC per mode and
  corner and the clock trunk report of both levels, with a manifest of
  size, sha256, database, run and commit. It last ran on the top's seventh
  route after the ECO in three rounds with the skew round of commit
  716e085, with the top's views written anew, and the partition's fifth
  route (30 files of two levels, the manifest's commit 8319c97). The
  partition's views were written again from its build of commit 391a18a
  (`runs/repaired_top_seventh_build.rst`); the manifest is written only
  with both levels, so it has not been written for them.
- The floorplan check follows a scan hop through up to 64 buffers (commit
  5ecb384), so all 48 chains of the placed top close; at 6 it read 13
  chains as open.
- Coverage and the drain FIFO proof in CI. The top's bump feed points are in
  its sign-off configuration (`signoff/ferrite_glu_bumps.toml`, generated by
  `flow/ferrite_glu/bumps.py` from the core's north-west corner and the
  grid of commit 08380c9).

Open:
- The repaired top's layout. Placement splits the core reset's inverter
  by place (commit 5343374) and spreads the cells of the lane store's
  pin-edge strip before legalization (commit c481236). Its seventh build
  (commit 395fa79) is routed in detail with 0 violations and
  stopped in its first ECO round on one routing marker (above). The second and third ECO rounds, the
  crossing, feed and port stages, the final stage and views, `signoff
  run` at the top and the top's own checks (flat timing, hierarchy skew,
  combined IR, clock slew and trunk, scan shift, SLVT share) have not
  run on the repaired RTL, so the crossing check has not judged the APB
  bridge's crossing reason. The items below were found on the clean
  build of the RTL before the repair, and each stage that mends them runs
  again in the new build.
- Port skew at SS on the clean build: 126 of the router response port's
  registers lie up to 69.1 ps before the port registers' mean (limit
  62.5 ps); the top's release run fails on this item alone. Their clock
  came 27 to 53 ps earlier through the ECO's first two rounds, whose
  branch step split both of `u_rsp_input`'s trunk nets for slew; no pass
  of the ECO judges port skew. The port stage (`make top-port`, commit
  fc3f8c5), after the feed stage, delays the clock gate or leaf buffer
  above early port registers at SS. Its pass alone, on the feed stage's
  database, put one BUFx2 ahead of the `u_rsp_input` gate and two ahead
  of one leaf and took the port registers over the limit from 54 to 2 in
  its own arrivals (two late registers it does not move); the stage's
  route and sign-off have not run.
- Flat timing on the clean build: hold -4.7 ps at FF on five paths from
  the input `vc_vec_ready` to the read address pins of three lane-store
  register files, which meet by +10.2 ps when the top is timed alone.
  The input delay counts from the register nearest the mean clock
  arrival of the registers the session sees; flat, that includes the
  partitions' registers and lies 14.9 ps earlier at FF.
- The top's clock slew over every pin of the tree: on the clean build 10
  pins over 60 ps at SS (89.0 ps at the clock gate clone
  `clkgate_clone_0`'s output net), 3 at TT and 3 at FF, against 121, 57
  and 49 on the seventh route, since the first two ECO rounds split the
  slow trunk nets. Left: that gate clone's net, a new leaf, the one-load
  trunk net `wire81168` up the channel between `u_bank1` and `u_bank2`
  (no row for a buffer), the root's branch, one lane-store register
  file's clock pins and three leaf buffer inputs of the lane crossbar.
- The top's trunk wire off M6-M7 (1,627.7 um on the clean build, 1,599.4
  um on the seventh route) is mostly short hops that the clock-tree
  stage's route put on M3 to M5, so it needs a new tree and route. The
  partition's port input gates stand at the root of their gated
  subtrees, 113 to 136 ps before the partition's registers, which the
  skew round mends at the top.
- The partition's trunk wire off M5-M6 (214.4 um on the build of commit
  391a18a, 224.0 um on the clean build, 219.4 um on the fifth route,
  three attempts).
- Release 1.0 waits for the repaired top's layout and a `make signoff
  SIGNOFF_RUN_FLAGS=--release` that passes at both levels.

Known weaknesses:
- The partition's clock pins meet 60 ps by 2.0 ps at SS (58.0 ps at a
  lookup entry's tag gate on the build of commit 391a18a); the tree stage
  judges nets on placement parasitics against 50 ps, and this net was
  under that. Setup at SS meets by +3.3 ps and hold at FF by +4.0 ps
  there.
- The partition ECO's port pass and `scripts/port_skew_estimate.tcl`
  take as port registers those on a timed path from an input other than
  the clock and scan ports, or to an output: 803 registers, where
  sign-off counts 806. Each finds them in code of its own, since
  sharing that code would change the ECO stage's inputs.
- The ECO stage's content hash covers its scripts, not its targets in
  `mk/flow_bank.mk`, so a changed target alone does not run the stage
  again.
- Two `make` runs at once in one checkout can race on a stage's hash
  file (`mv: cannot stat .../inputs.sha.new`), and the second stops.
- Four mutants survive that no port can observe in the mutant runs at
  commit 495e9ab: merge_bank 11 and 19 of the 30 drawn over all modules and
  90 of the 20 drawn in control logic (28 of 30 and 19 of 20 caught), and
  ferrite_glu 14 of its 30 (29 of 30 and 20 of 20 caught; again at commit
  ae77e24, where the same fault is drawn as 13). The reason for each is in *Ferrite-GLU specification*, section
  Verification.
- The scoreboard does not judge an APB read that a core reset overlaps, so
  test=core_reset, test=apb_reset and test=reset_random do not see a read
  that ends with wrong data across a reset. Only test=apb_read_core_reset
  judges such reads, at fixed offsets.
- The tie rule of slots that complete in one cycle is judged in full only
  by `make sim`, whose taps on the SRAM write pins see each slot's last
  word. The sign-off bench may not reach inside the design, so it judges
  only ties that the ports force (481 tied orders in test=merge). Waiter
  write occupancy is measured at 0.500 per partition in test=workload
  (`FIGURE waiter_write_occupancy`); the specification sets no limit.
- An in-range stray response to a PENDING or FULL entry cannot be told from a
  real fill. The router must never send one (*Ferrite-GLU integration*,
  section Router).
- The ECO's third round (the skew round) ran outside `make`, as a script of
  the commands that `make -n top-eco` gives for it, on the database of the
  first two rounds, which `make` had built at commit cb022a5 before the
  third round was added.
  Its skew pass judges a new leaf on the old wires, where the wire from its
  tap to the new buffer does not exist yet, so it expects more gain than the
  route gives (8 ps later to 46 ps earlier, against 23 to 59 ps earlier).
- Hold at FF meets by +2.3 ps at sign-off, on a scan hop into a strip whose
  gate the skew round made 40 ps later.
- The ECO's wire models for the nets that its branch step splits time
  their delay, scaled to the old net's extracted delay, but not the slew
  the wire loses, so a splitting round's own hold and setup passes judge
  the moved clocks roughly; the rounds after it judge the routed result.
  In a timing session, Elmore delays set on a net that kept its extracted
  network did not change its loads' arrivals; the cause was not traced
  (`runs/top_trunk_branches.rst`).
- The placement's repeater paths still send a chain up a channel where
  that is as short as the way past an end of the row, and the channels
  have no rows, so such a chain has one unbuffered wire of the row's
  height; the crossing stage turns these chains round after the route
  instead of the placement avoiding them. Its pass reads the slew misses
  with the same twelve lines as the ECO's setup pass, since sharing them
  would change a file of the ECO stage's inputs and start its rounds
  again.
  The feed stage's pass (`eco_feed.tcl`) opens with the same seven
  lines as the crossing pass, since sharing them would change the
  crossing stage's inputs and run that stage again.
- The crossing stage's loop step feeds its copy of a far driver from the
  nearest point of the path that carries the signal, which on the clean
  build was a reset register's output: the copy's load cost the
  register's other paths 33.6 ps, and its wire model had read the load
  as smaller than the route made it (+7.1 ps in the pass, -25.6 ps
  routed). The feed stage after it moves such a load to the path's
  first buffer (+5.3 ps routed); the loop step itself is unchanged,
  since changing it would run the crossing stage again.
- Setup at SS (+5.3 ps) and hold at FF (+5.2 ps) meet with little margin
  on the clean build.
- The flow's repair sessions load both corners at once and read the top's
  setup better than sign-off does (-53.0 ps against -89.4 ps at the sixth
  route's global route), so the repair stops early. The ECO stage times one
  corner and mode a session for that reason.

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
tests, the formal proof of the drain crossbar's receive FIFO
(`make formal-drain`), the partition flow through global placement with its
health check, `signoff run --early` on both levels and the floorplan check.
CI passed at commit eaba0fd in 1,186 s, from a clean checkout with an
empty HOME and the lock compared; the commit after it changes the README
only.

Other targets: `make sim` (the bench without signoff, with the SRAM taps
that judge the tie rule and measure waiter write occupancy), `make model`,
`make drain-loop` (the drain credit loop bench), `make handoff` (the
hand-off views of both levels with their manifest and clock trunk reports),
`make top-views`, `make four-state`, `make scan-shift-bank`, `make bank-place`,
`make bank-port-skew-estimate` (the partition's port skew on its tree,
before routing; a report, not a check),
`make top-place`, `make top-eco` (the top's ECO stage), `make top-crossing`
(chains across the partition row, after the ECO stage), `make top-feed` (loads
that the ECO hung on a register's output, after the crossing stage),
`make top-port` (port registers into the port skew window at SS, after the
feed stage), and
`make signoff` (every level to GDS, sign-off and every own check;
`SIGNOFF_RUN_FLAGS=--release` makes its sign-off runs release runs). The own checks'
planted faults run with `make signoff-own-faults`, `make bank-own-checks-faults`, `make clock-trunk-fault`,
`make grade-setup-fault`, `make handoff-fault`, `make formal-drain-fault` and
`make drain-loop-fault`.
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
