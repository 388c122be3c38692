Runs
====

One row for each run that decided something. WNS, TNS and hold are at SS
aged in the functional mode unless the record says otherwise. A dash means
the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - :doc:`entries_sizing`
     - a153bf2
     - merge_bank
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 22,173 logic cells at 28 entries
   * - :doc:`top_synthesis`
     - 17676b8
     - ferrite_glu
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 47,853 logic cells
   * - :doc:`merge_bank_first_route`
     - 7bc1cac
     - merge_bank
     - routed, GDS
     - -50.7
     - -222.3
     - 4.8
     - 0
     - 0
     - 4,666 um2 cells
   * - :doc:`top_placement`
     - 715d664
     - ferrite_glu
     - placed
     - -88.1
     - -4036.4
     - 13.9
     - \-
     - \-
     - 82,497 cells, 59.6%
   * - :doc:`top_fence`
     - 504cc27
     - ferrite_glu
     - placed
     - -580.2
     - -29,530.0
     - 13.0
     - \-
     - \-
     - 98,477 cells, fence taken out after
   * - :doc:`merge_bank_second_route`
     - 7f39666
     - merge_bank
     - detailed route, stopped
     - +7.2 after the tree
     - 0
     - \-
     - 0
     - 13,822 after iteration 1
     - 22,649 logic cells
   * - :doc:`top_second_placement`
     - ccd9b26
     - ferrite_glu
     - placed
     - -0.8
     - -0.8
     - 13.6
     - 8,967 (trial, three iterations)
     - \-
     - 73,338 cells, 58.6%
   * - :doc:`merge_bank_third_route`
     - 6ca1bf9
     - merge_bank
     - routed, ECO, final, GDS, sign-off run
     - -2.5
     - -37.5
     - -4.7 at FF
     - 0
     - 0 (router); sign-off in the record
     - 32,747 cells, SLVT 13.7%
   * - :doc:`top_first_route`
     - fcd931e
     - ferrite_glu
     - global route; detailed route stopped (DRT-0255)
     - \-
     - \-
     - -186.3 at FF after the tree
     - 0
     - 16,120 markers when stopped
     - 50,898 logic cells
   * - :doc:`top_second_route`
     - 3818702, fdc444d, e155d10, 70e9fd2
     - ferrite_glu
     - global route; detailed route stopped (DRT-0255) three times, then past the lane store (unfinished)
     - +0.4 after the tree
     - \-
     - -345.2 after the tree (repair stopped)
     - 0
     - 13,145 markers in pass 2 when stopped
     - 50,898 logic cells
   * - :doc:`top_third_route`
     - 70e9fd2
     - ferrite_glu
     - routed, final, GDS, sign-off run (FAIL), own checks
     - -234.8
     - -40,309.2
     - -246.7 at FF, -332.3 at SS
     - 0
     - 0 (router); sign-off drc and routing pass
     - 98,996 cells, SLVT 7.9%
   * - :doc:`merge_bank_port_chains`
     - 6cac7a5
     - merge_bank
     - ECO, final, views, sign-off run (OPEN)
     - +8.6
     - 0
     - -0.1 at FF
     - 0
     - 0 (router); sign-off drc and routing pass
     - 32,747 cells, SLVT 10.9%
   * - :doc:`top_lane_store_grid`
     - 2fe24f8
     - ferrite_glu
     - supply grid study on the placed top (in the flow since 08380c9)
     - \-
     - \-
     - \-
     - \-
     - \-
     - lane-store drop 0.86% VDD, 1.32% VSS (estimate, proposed grid)
   * - :doc:`merge_bank_fourth_route`
     - b814799, fcb4cd5
     - merge_bank
     - placement to views with repair after global route (no sign-off run)
     - -0.2
     - -0.4
     - -8.8 at FF
     - 0
     - 0 (router)
     - slew pins 10 at SS, SLVT 11.7%
   * - :doc:`top_fourth_route`
     - 2fe24f8, 22f7839
     - ferrite_glu
     - clock trunk by script, routed, final, GDS, sign-off run, own checks
     - -395.6
     - -2,144.5
     - -8.6 at SS, FF passes
     - 0
     - 0 (router); sign-off routing passes
     - 90,077 cells, SLVT 9.2%
   * - :doc:`merge_bank_fourth_route_eco`
     - 6f80fdf
     - merge_bank
     - ECO on the fourth route, final, views, sign-off OPEN (ir, clocks)
     - +1.6
     - 0
     - +7.5 at FF
     - 0
     - 0 (router); sign-off drc passes
     - VDD drop 1.108%, port skew 88.2 ps, SLVT 11.3%
   * - :doc:`top_fifth_route`
     - 08380c9, 9e29dfc, 1cec0e6
     - ferrite_glu
     - placements with the split drain FIFO gathered, clock tree; global route stopped on overflow; without the gathering, global route with its repair (ef13cf7)
     - -4.9 (placed)
     - -54.1 (placed)
     - +13.4 (placed)
     - 5,279 to 11,823 (three-iteration trials)
     - \-
     - 76,764 placed cells
   * - :doc:`top_drain_regions`
     - 3f6511a, 8b58e1d
     - ferrite_glu
     - drain FIFO regions: placement, clock tree and global route with repair (first run), placement and clock tree (second run, the committed flow)
     - -43.0 after the tree, -89.4 at global route (first run, own session)
     - -146.5 after the tree
     - -26.7 at SS, -23.7 at FF at global route (first run, own session)
     - 0
     - \-
     - 72,518 placed cells
   * - :doc:`merge_bank_fifth_route`
     - b93b4b0
     - merge_bank
     - floorplan to final and views; sign-off PASS (28 groups)
     - +6.1
     - 0
     - +7.9 at FF
     - 0
     - 0 (router)
     - VDD drop 0.21%, port skew 57.1 ps, SLVT 10.9%
   * - :doc:`top_eco_stage`
     - 87a32a1
     - ferrite_glu
     - ECO stage passes and checks on copies of the fourth and sixth routes; routed ECO not finished (DRT-1231 on the fourth, killed for memory on the sixth)
     - -35.8 on the sixth (estimate, old wires)
     - \-
     - +5.4 at SS and FF (estimate)
     - \-
     - 1,633 after the second pass (fourth, stopped)
     - sixth: 485 flavour steps, 66 resized, 17 + 23 buffers
   * - :doc:`top_eco_stage` (gate enable, clock slew)
     - 4bb7fa0
     - ferrite_glu
     - ECO passes with the relocate and leaves passes on a copy of the sixth route
     - +4.9 (estimate, old wires)
     - 0
     - +5.4 at SS and FF (estimate)
     - \-
     - \-
     - 2 cells moved, 10 clock leaves split, 3 clock buffers stronger, worst clock sink 54.9 ps at SS
   * - :doc:`top_sixth_route`
     - 8b58e1d (first-run variant), ae7a279
     - ferrite_glu
     - drain FIFO regions routed, final, sign-off OPEN (ir, slack, clocks, electrical, levels)
     - -90.5
     - -1,659.0
     - -13.4 at SS
     - 0
     - 0 (router); sign-off drc passes
     - 63 slew pins at SS, VSS drop 1.76%, SLVT 8.6%
   * - :doc:`top_bump_plan`
     - 1de0ed2
     - ferrite_glu
     - bump array from the core's north-west corner, ir judged on the sixth route's final database
     - \-
     - \-
     - \-
     - \-
     - \-
     - drop VDD 1.16% to 1.02%, VSS 1.76% to 1.21% (estimate)
   * - :doc:`clock_slew_check`
     - 279d27f
     - merge_bank, ferrite_glu
     - clock slew check over every pin of the tree, on the partition's fifth route and the top's sixth route
     - \-
     - \-
     - \-
     - \-
     - \-
     - clock pins over 60 ps at SS: partition 13 (64.6 ps), top 161 (129.4 ps)
   * - :doc:`top_seventh_route`
     - ae7a279 to 22ea4be
     - ferrite_glu
     - fifth-route partition merged, routed, two ECO stages, final, sign-off FAIL (slack), OPEN (clocks, electrical)
     - +5.9
     - 0
     - -0.1 at FF
     - 0
     - 0 (router and ECO router); sign-off routing passes
     - 9 slew pins at SS, VSS drop 1.21%, VDD 1.02%, SLVT 9.3%
   * - :doc:`top_eco_rounds`
     - 7c08695
     - ferrite_glu
     - the seventh route's routed database, ECO in two rounds (lifted guides, corner splits, trunk drivers, wider hold target), final, sign-off
     - +3.5
     - 0
     - +0.4 at FF
     - 0
     - 0 (both ECO routes)
     - 0 slew pins at every corner, 24 clock pins over 60 ps at TT, SLVT 9.3%
   * - :doc:`top_eco_skew_round`
     - cb022a5, 52b2020
     - ferrite_glu
     - the seventh route's routed database, ECO in three rounds (leaf buffers moved to their registers, skew round from flat timing), final, sign-off PASS
     - +6.1
     - 0
     - +2.3 at FF
     - 0
     - 0 (three ECO routes)
     - 0 slew pins, clock slew at TT 53.9 ps, hierarchy skew 8 pairs (113.8 ps), SLVT 9.3%
   * - :doc:`top_skew_wire_models`
     - 716e085
     - ferrite_glu
     - the skew round again on the same two-round database, with wire models, new leaf buffers at their taps and dead leaves removed; final, sign-off PASS
     - +6.1
     - 0
     - +2.3 at FF
     - 0
     - 0 (ECO route, 4 passes)
     - 0 slew pins, clock slew at TT 53.9 ps, hierarchy skew 93.5 ps (passes), SLVT 9.3%
   * - :doc:`top_trunk_branches`
     - 9baef53 (passes at an earlier state of its wire models)
     - ferrite_glu
     - one more ECO round on the three-round database, trunk nets split by place (31 branch buffers); final, own checks (no sign-off run: setup and hold miss)
     - -17.1
     - -78.9
     - -14.0 at FF
     - 0
     - 0 (ECO route, 6 passes)
     - clock slew over 60 ps at SS 25 pins (121 before), trunk off M6-M7 1,556.1 um, hierarchy skew 8 pairs (116.8 ps)
   * - :doc:`clean_make_signoff`
     - 79dddfb, 4933d31, 716e085, 264d48f, 5bf96ff, 3adac0b, df8d6e4, e3e2cf2, b21d9b5
     - both
     - make signoff from an empty build, in parts: partition to sign-off PASS, top through the ECO rounds, the crossing and feed stages to its final layout; make signoff with release runs at b21d9b5: partition SIGNOFF PASS, top SIGNOFF FAIL on port skew at SS (69.1 ps against 62.5)
     - +6.5 (partition); top +5.3 (crossing stage -25.6 before the feed stage)
     - 0
     - +7.1 at FF (partition); top +5.2 at FF; flat timing -4.7 at FF
     - 0 (top)
     - 0 (all routes); sign-off drc 0 at both levels
     - partition 22,649 logic cells; three flow faults found and fixed; top data pins over 100 ps at SS 60 to 0 through the crossing and feed stages; top clock slew 10 pins over 60 ps at SS, trunk 1,627.7 um off M6-M7
   * - :doc:`window_set_repair`
     - ae77e24
     - both
     - RTL repair of the window set and the APB bridge (bench 12 of 12, size 50,659 of 51,000 logic cells); partition built again from an empty build three times, its fifth route's figures each time, signoff run PASS; top: fourth build (c481236) routed in detail, database lost before the ECO rounds; fifth and sixth builds from empty build folders stopped at or before global route
     - +6.1 (partition); top +12.7 placed, +0.1 after the tree's repair, -9.83 after global route (flow's two-corner report)
     - top 0 placed
     - +7.9 at FF (partition); top +12.9 placed, repaired to its 12 ps margin at global route
     - 0 (top global route, 22.70%)
     - 0 (partition route; top detailed route, fourth build)
     - top 50,659 logic cells, 71,086 placed cells; 5,078 hold buffers after the tree; top clock arrival 443.6 to 604.0 ps at SS
   * - :doc:`merge_bank_clock_slew`
     - 368750e, 391a18a
     - merge_bank
     - from an empty build to final and views: tree buffers over 50 ps at SS take a stronger size; ECO with a port skew pass and a slew cut for every load over its target; signoff run PASS (29 groups)
     - +3.3
     - 0
     - +4.0 at FF
     - 0 (32.04%)
     - 0 (router, 8 passes; ECO route 0)
     - clock pins over 60 ps at SS 0 (58.0 ps worst, 13 before); port skew 53.8 ps at SS; trunk off M5-M6 214.4 um
   * - :doc:`repaired_top_seventh_build`
     - 395fa79
     - both
     - top from synthesis on the partition's views of 391a18a, through detailed route and the first ECO round, whose route left one marker, where it stopped; partition hand-off views and its own checks' planted faults
     - top +15.1 placed, -37.19 after global route (flow's two-corner report), -98.1 routed, +10.8 after the first round's passes
     - top 0 placed, -342.27 after global route
     - top +13.0 placed, +1.9 at FF after the first round's passes
     - 0 (top global route, 22.74%)
     - 0 (top detailed route, 14 passes); 1 after the first ECO round's route (M4 spacing)
     - top 71,127 placed cells, 4,803 hold buffers after the tree; partition hand-off views written, its own checks' planted faults fail as they must
