Ferrite-GLU integration
=======================

Ferrite-GLU is placed once per accelerator tile, between the tile's vector
core on its west edge and the router port on its east edge. These notes give
what the chip needs to connect and close it. The behaviour at the ports is
specified in *Ferrite-GLU interface*, and the build of the block in
*Ferrite-GLU specification*.

Clocks
------

==============  ========  ===================================================
clock           period    notes
==============  ========  ===================================================
``clk_core``    1.25 ns   enters at the south centre, shared with the vector
                          core and the router port
``pclk``        10 ns     asynchronous to ``clk_core``, enters at the south
                          west
both, shift     10 ns     scan shift mode (``scan_en`` = 1, ``scan_mode`` = 1)
==============  ========  ===================================================

The block's clock tree is balanced so that its registers, including those in
the four partitions, lie within 100 ps of each other. The chip sees the
insertion delay at ``clk_core`` in the block's Liberty view and must balance
the core's and the router's registers against it. Clock transition inside the
block is held to 60 ps and data transition to 100 ps at SS.

Resets
------

Both resets are active low and may be asserted at any time. The block
synchronizes them itself, and each is bounded as an asynchronous input by one
core period (1.25 ns) from its pin.

==============  =========================  ==========================================
reset           minimum low time           also resets
==============  =========================  ==========================================
``rst_core_n``  64 ``clk_core`` cycles     the vector core's link and the router's
                (80 ns)                    port for this tile
``presetn``     4 ``pclk`` cycles (40 ns)  the APB master
==============  =========================  ==========================================

Each assertion must last at least the minimum low time, and both clocks must
run during either reset. The raw ``presetn`` reaches only its synchronizer, so
``apb_pready`` and ``apb_pslverr`` go low from the third ``pclk`` edge after
it falls. A core reset clears the windows, so software must program them
again afterwards. An APB reset leaves them as they are.

Port timing
-----------

The budgets below are external delays at the block's pins, relative to the
clock of each port. Hold is checked with a zero external delay.

=================  ============  ===========  ============
ports              clock         input delay  output delay
=================  ============  ===========  ============
``vc_*`` (west)    ``clk_core``  560 ps       560 ps
``rt_*`` (east)    ``clk_core``  625 ps       625 ps
``apb_*`` (south)  ``pclk``      5 ns         5 ns
``scan_*``         their clock   40% of T     40% of T
=================  ============  ===========  ============

Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output loads 10 fF.
The west and east ports are registered at the pins, except that the
handshake outputs (``vc_idx_ready``, ``vc_vec_valid``, ``rt_req_valid``,
``rt_rsp_ready``) are also forced low by ``rst_core_n`` through one gate. In
shift mode every port is timed at 40% of the 10 ns period.

Router
------

The router's port for this tile must do the following:

* answer every request it accepts with exactly one response carrying the
  request's tag, in any order,
* never send a second response to one request, because the entry may by then
  wait for another line and would take the wrong data without any flag,
* deliver at most one response per cycle, without flow control, since
  ``rt_rsp_ready`` is low only in reset,
* be reset by ``rst_core_n`` with the block, count no handshake while it is
  asserted, and drop every response to a request accepted before it,
* never send a response for a tag that it has not been asked for while that
  entry may be in use.

The block detects a stray response only when its entry field is 28 or more,
or when the entry it names is free or already filled on arrival. Such a
response is dropped and sets the bank's ``STATUS`` bit. A stray that finds
its entry waiting is taken as that entry's line, and the gathers waiting on
it receive wrong data without any flag.

At four indices to a line the block needs one request per cycle, and its
throughput holds for a router that answers within about 90 cycles of the
request handshake.

Scan
----

``scan_in`` and ``scan_out`` carry 112 chains of at most 400 flops each.

==============  =======  ==========================================
bits            chains   registers
==============  =======  ==========================================
16b+15:16b      16 each  partition *b* (``u_bank0`` to ``u_bank3``)
110:64          47       the top's ``clk_core`` registers
111             1        the top's ``pclk`` registers
==============  =======  ==========================================

No chain mixes clocks. The flow stitches the chains after placement, so in
the RTL ``scan_out`` is 0. In functional mode ``scan_en`` and ``scan_mode``
must be held at 0. The tester changes ``scan_en`` and ``scan_mode`` only while
``clk_core`` and ``pclk`` are stopped, at least one shift period (10 ns) after
the last clock edge and before the next. The block times no path from them:
sign-off holds them constant in each mode, and the flow does not repair them.

Power
-----

The block has one supply, ``VDD`` with ``VSS``, at 0.63 V in the SS
corner. Its grid ends in an M8 and M9 mesh that the chip feeds at bump points
over the block. Below the mesh the top has M7 straps, joined to the M6 straps
that are each partition's supply pins. The static drop limit of 2% per rail
is met as 1.5% at the top and 0.5% inside each partition, measured from the
bump points, so any drop in the chip's supply ahead of them adds to it.

Hand-off
--------

The block is delivered with these views, built by ``make``:

=========  ===================================================
view       contents
=========  ===================================================
GDS        the routed block with its four partitions
LEF        the block's abstract, pins on the edges named above
Liberty    timing views of the block at its sign-off corners
netlist    the final netlist of the top and the partition
SPEF       extracted parasitics by corner
SDC        the constraints of each mode
=========  ===================================================

The partition's LEF abstract and its Liberty views at each corner come from
the partition's own run, and the top's flow and sign-off read the partition
through them alone. Timing that rests on the SRAMs' typical-only views is an
estimate.

What the chip provides
----------------------

* ``clk_core`` and ``pclk`` at the south edge, running during reset, and the
  scan clocks at 10 ns in shift mode.
* ``rst_core_n`` and ``presetn`` at their minimum lengths, with the vector
  core's link and the router port reset by ``rst_core_n``.
* A router port that keeps the duties above.
* An APB master on ``pclk`` that accepts wait states and error responses.
* Power at the bump points over the block, and tester control of
  ``scan_en``, ``scan_mode`` and the 112 chains.
