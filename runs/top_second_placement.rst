ferrite_glu second placement
============================

This run placed the top after two changes, at commit ccd9b26, with views of
the partition written from the partition's global route of the same partition
netlist (early views). It ran as ``make top-place`` in a build folder of its
own.

Cause
-----

The first placement missed the target on the drain crossbar's head-grant loop
(``runs/top_placement.rst``): one cycle ran from a receive FIFO's head through
the lane-bank arbitration back into the heads' clock-gate enables, and the
FIFOs and the arbitration stood 150 um apart. The drain crossbar now registers
its grant beside the arbitration and gives each FIFO a head and a next-head
register (commit c76a5ba). In the cycle after a grant the arbitration offers
the next head through a select of its own, so the only one-cycle loop left
stays at the arbitration. The bench passes all eleven runs with 4.000 indices
per cycle and a latency of 10, and the mutants and coverage of the top are
unchanged (29 of 30 caught, 100% of lines and branches). This departs from the
reviewed plan and has not been through the design review.

A global route of the first placement after its clock tree overflowed by
61,454, every overflow horizontal, over the first two partitions. A query of
the overflowing nets found chains of ``wire`` repeaters from repair_design,
for example the drain strip of bank 3 (south strip, x = 400 um) feeding its
FIFO at the west edge (x = 75 um, y = 160 um). repair_design spaces repeaters
on the straight line between the ends, the legalizer puts those that land on
a partition into the nearest channel, and each hop between two channels then
has to cross a partition, whose abstract blocks M2 to M6. A hook after
repair_design (``flow/ferrite_glu/repeater_paths.tcl``, also run after repair
in the clock tree stage) now moves each chain that touches the partition row
to the shortest path whose horizontal runs stay in a strip or beside the row.

Result
------

On the first run's global placement the hook moved 9,662 repeaters of 1,349
chains. Three-iteration global routes (``global_route -congestion_iterations 3
-allow_congestion``) judged the change. Without the hook the legalized
placement left 11,884 overflow in the first 10,000 entries of the congestion
report (where the report stops), 11,495 of it horizontal over the partition
row, and the clock tree database 61,454 in all. With the hook the legalized
placement left 8,967 in all, none of it horizontal over the partitions::

  M2             1574671        534570           33.95%             5 /  0 / 399
  M3             2049661        731049           35.67%             1 /  7 / 1714
  M5             1536231        347296           22.61%             1 /  6 / 2492
  M7              991300         96536            9.74%             1 /  7 / 1458
  Total          8746990       2443166           27.93%            16 / 21 / 8967

The rest lies in vertical columns over the partitions (M7 is their only free
vertical layer) and beside the lane store at the north-west corner.

In this run synthesis gave 50,898 logic cells (55,415 cells, 14,327 flops,
261 clock gates), and the hook moved 994 repeaters of 318 chains. Placed timing
at SS aged, functional mode, ideal clocks (``flow/common/place_report.tcl``)::

  setup_wns_ps -0.8
  setup_tns_ps -0.8
  setup_violators 1
  hold_wns_ps 13.6
  placed_cells 73338
  utilization_pct 58.6
  flavour_SL_pct 9.6

The one violator runs from ``u_drain_xbar.taken[4]`` through the arbitration
and the write select into lane bank 4's SRAM data pin, -0.85 ps.

=========================  ===========  ===========
figure                     first run    this run
=========================  ===========  ===========
logic cells                47,853       50,898
setup WNS (ps)             -88.1        -0.8
setup violators            67           1
hold WNS (ps)              13.9         13.6
utilization (%)            59.6         58.6
=========================  ===========  ===========

.. image:: top_second_placement.png

Flops are red, clock gates orange, buffers green, other cells blue; the lane
store's eight SRAMs stand in one column at the west edge.

Not checked here: timing with final partition views, which only the routed
partition gives.
