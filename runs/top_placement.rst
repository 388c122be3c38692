ferrite_glu first placement
===========================

The top was placed on its floorplan with views of the partition written from
the partition's global placement at 28 entries (the views that CI writes). The
flow is that of commit 715d664, run as ``make top-place`` with those views.
The die is 479.52 x 239.76 um, the four partitions stand in a row in R0 at
x = 93.3, 183.2, 273.2 and 363.1 um with 10 um channels, and the eight lane
banks stand at the west edge.

Placed timing at SS aged in the functional mode, ideal clocks, placement
parasitics (``flow/common/place_report.tcl``)::

  setup_wns_ps -88.1
  setup_tns_ps -4036.4
  setup_violators 67
  hold_wns_ps 13.9
  placed_cells 82497
  utilization_pct 59.6
  flavour_SL_pct 6.8

Global placement ended its routability passes at a weighted congestion of 1.26
(top 5% of tiles at 1.10). The top has not been routed globally, so the strip
widths (review rows R9 and R10) are not yet judged.

Three kinds of violator make up the 67:

* 64 paths from ``scan_in`` ports to the partitions' ``scan_in`` pins, worst
  -88.1 ps. The early partition view carries 648 ps of clock latency from an
  unbuilt tree, and with ideal clocks at the top nothing offsets it. These
  paths count from the mean clock arrival once the top's tree is built, so we
  take them as an artifact of the early view. This is not proved until the
  top is timed after its clock tree.
* Two clock-gate enables of the drain crossbar's FIFO heads, worst -74.2 ps
  (``u_drain_xbar.g_bank[1].g_word[1].u_fifo.u_head_gate``). The path runs from
  another bank's head, through the lane-bank arbitration and back to this
  head's gate. A query of the placed database showed the FIFOs of banks 1 to
  3 placed beside their strips, at a median x of 197 to 312 um, while the
  arbitration sits at x = 50 to 90 um, so the loop crosses the die twice in
  one cycle.
* ``rt_rsp_ready`` from ``rst_core_n``, -20.3 ps, a south-edge pin gating an
  east-edge output within its bound.

Fix that followed: ``flow/ferrite_glu/post_pdn.tcl`` fences the drain
crossbar west of the partitions, next to the lane store (commit 3dc49ee, its
east edge corrected in the next commit to x = 91.3 um, 5,048 cells in the
fence). The fenced run gave exactly the same figures as the first, to the
cell count, so the region had no effect on placement as written. We have not
yet found why. The placement target (WNS no worse than -62 ps) stays open for
the top.

========================  ==========  ===============
figure                    first run   with the fence
========================  ==========  ===============
setup WNS (ps)            -88.1       -88.1
WNS without scan_in (ps)  -74.2       not read
hold WNS (ps)             13.9        13.9
========================  ==========  ===============

Not checked: congestion after global route, the clock tree, and timing with
the routed partition's views (they are not written yet).
