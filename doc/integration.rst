Ferrite-GLU integration
=======================

Ferrite-GLU is placed once per accelerator tile, between the tile's vector
core on its west edge and the router port on its east edge. It is a hard
macro of 479.52 x 239.76 um that holds its own four ``merge_bank``
partitions, so the chip sees one block with one clock tree, one supply and
112 scan chains. These notes give what the chip needs to place, time, power
and test it. The behaviour at the ports is specified in *Ferrite-GLU
interface*, and the build of the block in *Ferrite-GLU specification*.

Every figure below names the run record that made it. Figures that rest on
the SRAMs' typical-only timing views or on their assumed power are
estimates.

Pins
----

The pins lie on three edges of the block. Bus bits stand in index order, and
neighbouring pins alternate between the two layers given, so the pitch on
each layer is twice the pin pitch. Positions are taken from the final top
(*ferrite_glu third route*). The LEF abstract gives every pin exactly.

=====  ==========  ========================================================  ===============
edge   layers      pins, in order                                            span (um)
=====  ==========  ========================================================  ===============
west   M4, M6      ``vc_idx_beat``, ``vc_idx_data[0:255]``,                  y 3.3 to 110.8
                   ``vc_idx_ready``, ``vc_idx_slot``, ``vc_idx_valid``,
                   ``vc_idx_window``, from south to north
west   M4, M6      ``vc_vec_beat``, ``vc_vec_error``, ``vc_vec_ready``,      y 113.2 to 233.2
                   ``vc_vec_slot``, ``vc_vec_valid``,
                   ``vc_vec_data[0:511]``, from south to north
east   M4, M6      ``rt_rsp_data[0:511]``, ``rt_rsp_ready``,                 y 61.7 to 206.9
                   ``rt_rsp_tag``, ``rt_rsp_valid``, from south to north
east   M4, M6      ``rt_req_line``, ``rt_req_node``, ``rt_req_ready``,       y 209.3 to 236.4
                   ``rt_req_tag``, ``rt_req_valid``, from south to north
south  M5, M7      APB ports, then ``pclk`` and ``presetn``, from west       x 4.2 to 43.6
                   to east
south  M5, M7      ``scan_in`` and ``scan_out`` of the top's own chains      x 44.1 to 89.8
                   (64 to 111)
south  M5, M7      chains of ``u_bank0`` and ``u_bank1`` (0 to 31)           x 99.1 to 235.0
south  M5, M7      ``scan_en``, ``rst_core_n``, ``clk_core``,                x 238.3 to 241.3
                   ``scan_mode``
south  M5, M7      chains of ``u_bank2`` and ``u_bank3`` (32 to 63)          x 278.9 to 438.5
=====  ==========  ========================================================  ===============

The north edge has no pins. The supplies come in from above as the M9
straps of the block's mesh (see `Power`_).

The partition ``merge_bank`` is 79.92 x 167.4 um and has all its pins on
M5. Its lookup, drain, clock, reset and scan pins are on the south edge, and
its request and response pins on the north edge. In the order of rising x,
the south edge holds lookup port 0 (0.5 to 15.9 um), lookup port 1 (16.5 to
31.9 um), ``scan_in``, ``scan_en``, ``rst_n``, ``clk_core``, ``scan_mode``,
``scan_out`` and ``drain_credit`` (32.0 to 48.0 um), then drain word 0 (48.1
to 58.7 um) and drain word 1 (58.8 to 69.5 um). The north edge holds
``rsp_data[256:511]`` (0.5 to 32.7 um), the response control, the request
port (33.8 to 46.1 um) and ``rsp_data[255:0]`` (46.7 to 79.4 um).

Port timing
-----------

The budgets below are external delays at the block's pins, relative to the
clock of each port. They count from the mean clock arrival at the block's
registers, so the chip must clock the vector core's and the router's port
registers at that mean arrival (see `Clocks`_). Hold is checked with a zero
external delay.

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

Inside the block, each partition keeps 25% of the period between a pin and
its register, and the outside (the top's strip segment, uncertainty and
skew) takes 75%, counted the same way from the mean arrival at the
partition's registers. These budgets matter only to a user of the
partition's own views.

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

The top's clock is a trunk of BUFx12f from the ``clk_core`` pin along the
south and north strips, with one driver for each region of the top's
registers and a tap below each partition's ``clk_core`` pin (see *Ferrite-GLU
specification*, section Clocking). Each partition hangs on its own buffer
from the trunk net where the pin's arrival plus the partition's own
insertion delay comes nearest the mean arrival of the top's registers. The
partition's insertion delay is read from its Liberty view, which gives it
as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk_core``.
The chip sees the block's insertion delay the same way, in the block's own
Liberty views, and must clock the core's and the router's port registers at
the block's mean register arrival.

The table holds every clock figure of these notes. Ranges are the earliest
and latest register clock pin, in ps, with the rise and fall arcs of a
view averaged. The top's figures are those of its seventh route after the
ECO stage in three rounds, the third at commit 716e085 (*ferrite_glu skew
round with wire models on the seventh route*), which merges the partition's
signed-off fifth route and was timed with its views. Its tree was balanced against the
fourth route's views, whose latest arcs lie 29.5 ps (SS) and 9.9 ps (FF)
later, so the partitions' registers sit between 31.0 ps before and 31.4 ps
after the top's mean at SS. The top's
view rows come from the views that ``make handoff`` wrote from the same
database; the ``pclk`` register row is still the third route's.

===================================================  ================  ================  ===============================
figure                                               SS aged           FF fresh          run
===================================================  ================  ================  ===============================
partition, pin to registers and SRAMs, BUFx4 driver  145.5 to 296.9    93.7 to 181.3     *merge_bank port-chain ECO*
partition view, ``clk_core`` clock tree path arcs    141.8 to 284.9    89.3 to 182.4     *merge_bank fifth route*
top, pin to the top's own registers                  387.7 to 612.2    236.0 to 377.3    *ferrite_glu wire models*
top, mean arrival at the top's own registers         553.7             335.2             *ferrite_glu wire models*
top, arrival at the four partition pins              199.3 to 300.3    118.7 to 175.7    *ferrite_glu wire models*
top, partitions' registers                           341.1 to 585.2    208.0 to 358.1    *ferrite_glu wire models*
top view, ``clk_core`` clock tree path arcs          207.3 to 582.4    121.9 to 362.1    *ferrite_glu wire models*
top, ``pclk`` pin to registers                       45.6 to 152.6     26.3 to 82.3      *ferrite_glu third route*
top view, ``pclk`` clock tree path arcs              34.6 to 123.0     21.1 to 70.5      *ferrite_glu wire models*
===================================================  ================  ================  ===============================

The two partition rows differ by the clock pin's driver, which the views
leave out because ``write_timing_model`` would count it into every arc.
Clock transition inside the block is held to 60 ps and data transition to
100 ps at SS. The partition meets both; the top meets data transition and
misses clock transition at present (see `Known limitations`_).

Resets
------

Both resets are active low and may be asserted at any time. The block
synchronizes them itself, and each is bounded as an asynchronous input by one
core period (1.25 ns) from its pin. What a reset of one domain alone does is
specified in *Ferrite-GLU interface*, section Resets. In short, a core reset
ends every gather in flight and clears the windows and ``STATUS``, while an
APB reset drops at most one pending access and leaves the registers as they
are.

==============  =========================  ==========================================
reset           minimum low time           also resets
==============  =========================  ==========================================
``rst_core_n``  64 ``clk_core`` cycles     the vector core's link and the router's
                (80 ns)                    port for this tile
``presetn``     4 ``pclk`` cycles (40 ns)  the APB master
==============  =========================  ==========================================

Both clocks must run during either reset. The resets may be asserted and
released in any order. After a core reset, software programs the windows
again and writes each window's control word last, because that write loads
the other fields together. An access made too soon after the release can
end with ``apb_pslverr`` and must then be repeated (*Ferrite-GLU interface*,
section Resets). The core may offer beats at once, since ``vc_idx_ready``
stays low until every stage is out of reset.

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

``scan_in`` and ``scan_out`` carry 112 chains of at most 400 flops each,
29,953 flops in all. Chain *c* enters at ``scan_in[c]`` and leaves at
``scan_out[c]``. The lengths are those of the flow's stitch reports of the
final layouts (*merge_bank port-chain ECO*, *ferrite_glu third route*).

==============  =======  ===================================  =================
bits            chains   registers                            flops per chain
==============  =======  ===================================  =================
16b+15:16b      16 each  partition *b* (``u_bank0`` to        244 or 245
                         ``u_bank3``)
110:64          47       the top's ``clk_core`` registers     302 or 303
111             1        the top's ``pclk`` registers         83
==============  =======  ===================================  =================

No chain mixes clocks, and the synchronizer flops are in no chain. Chains 0
to 63 are the partitions' own chains, wired between the top's ports and the
partition pins. A full load takes 303 shift cycles, 3.03 us at the 10 ns
shift period.

A pattern is shifted as follows:

1. With ``clk_core`` and ``pclk`` stopped, set ``scan_mode`` and ``scan_en``
   to 1.
2. Clock both at 10 ns for 303 cycles while the chains load and unload.
3. Stop both clocks and set ``scan_en`` to 0 for the capture cycle, after
   which step 1 follows again.

The tester changes ``scan_en`` and ``scan_mode`` only while ``clk_core``
and ``pclk`` are stopped, at least one shift period (10 ns) after the last
clock edge and before the next. The block times no path from them, because
sign-off holds them constant in each mode and the flow does not repair them.
``scan_mode`` reaches the partitions but drives no logic yet. In functional
mode both must be held at 0. The scan shift simulation passed on every one of
the 112 chains of the final top with the partition's final netlist
(*ferrite_glu third route*).

Power
-----

The block has one supply, ``VDD`` with ``VSS``, at 0.63 V in the SS
corner. The chip feeds it at bump points over the block, 50 for ``VDD`` and
36 for ``VSS`` on a 50 um grid, with the two rails interleaved like a
checkerboard. The array is counted from the core's north-west corner, where
a ``VDD`` bump stands, with rows every 25 um southward that alternate
between the rails, so that a row of each rail lies over the lane store's
north end. The points are listed in ``signoff/ferrite_glu_bumps.toml``.

=========  ========================================================================
level      grid
=========  ========================================================================
top        M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, M7 straps at
           10.8 um joined to each partition's M6 supply pins, M8 and M9 mesh at
           6 um with 2 um straps; over each lane-store column M5 pairs at
           0.675 um and three M7 pairs a register file
partition  M1 and M2 rails, M5 straps at 2.16 um and M6 straps at 4.32 um, the M6
           straps being its supply pins
=========  ========================================================================

The static drop limit of 2% per rail is split into 1.5% at the top and 0.5%
inside each partition, measured from the bump points, so any drop in the
chip's supply ahead of them adds to it. The SRAMs' power comes from the
kit's typical-only Liberty views of the SRAM models (4.44 mW for each
lane-store register file in the top's sign-off power run), so every drop
figure is an estimate. Since commit 08380c9 the top's flow draws the grid of
*ferrite_glu lane-store supply grid*: M8 and M9 straps of 2 um at a 6 um
pitch, and over each lane-store column 11 M5 pairs and 3 M7 pairs for every
register file. The top's figures below are from its seventh route, the
first with this grid and with the bump plan from the north-west corner
(*ferrite_glu bump plan*). The partition's figures are from its signed-off
fifth route, where the SRAM grid keeps 1 um above and below each macro so
that every rail reaches M5.

=====================================  ===============  ===============  ===============================
figure                                 VDD              VSS              run
=====================================  ===============  ===============  ===============================
partition alone                        0.21%            0.21%            *merge_bank fifth route*
top alone, worst at the lane store     1.02%            1.21%            *ferrite_glu seventh route*
partition plus the top's drop at the   0.77%            0.81%            *ferrite_glu seventh route*
partition's pins
=====================================  ===============  ===============  ===============================

The partition draws 21.5 mW at TT on the testbench's workload
(*merge_bank third route*), and the whole block 155.8 mW in the top's
sign-off run (*ferrite_glu third route*).

Grade setup
-----------

The corners of the long-life grade are built from the installed ASAP7 kit by
``flow/common/grade_setup.py``. Run it through ``make grade``, or directly::

    python3 flow/common/grade_setup.py --platform $FLOW_HOME/platforms/asap7 \
        --build build --out build/grade

It writes ``merge_bank.mk`` and ``ferrite_glu.mk``, which list each level's
Liberty files by corner (``SS_LIB_FILES``, ``TT_LIB_FILES`` and
``FF_LIB_FILES``, with the flow's names as aliases) and its SRAM LEF and
Liberty files. The top's lists end with the partition's Liberty view of the
same corner from ``BUILD/merge_bank/views``. It also writes ``derate.tcl``,
whose ``grade_derate ROLE`` sets the derates of a corner role.

========  ================  ===============  ==============  ========================
corner    libraries         cells, late and  nets, late and  SRAMs, late and early
                            early            early
========  ================  ===============  ==============  ========================
SS aged   0.63 V, 100 C     1.092, 0.95      1.05, 0.95      1.144, 0.90
TT        0.70 V, 25 C      1.05, 0.95       1.05, 0.95      1.10, 0.90
FF fresh  0.77 V, 0 C       1.05, 0.95       1.05, 0.95      1.10, 0.90
========  ================  ===============  ==============  ========================

Every level uses the LVT, RVT and SLVT flavours. The script stops without
writing anything when a kit file is missing or when a cell library is not
characterized at its corner's voltage and temperature, and it names each
such file. ``make grade-setup-fault`` shows this on two copies of the kit,
one without a library and one with the TT library in the place of an SS one.

Hand-off views
--------------

``make handoff`` gathers the views of both levels from their final
databases into ``build/handoff``, one folder a level. It builds the levels
first where they are out of date, and ``make signoff`` builds it as one of
its rows. The chip's floorplan and routing read the block's LEF, its timing
reads the block's Liberty views, and its GDS takes the block's GDS, which
already holds the partitions. The partition's views serve flat timing and
any reuse of the partition alone.

======================================  =======================================================
file                                    contents
======================================  =======================================================
``LEVEL.gds``                           the routed level, the top with the partitions' layout
``LEVEL.lef``                           the abstract, pins as above
``LEVEL_ss.lib``, ``_tt``, ``_ff``      timing views at SS aged, TT and FF fresh
``LEVEL.v``                             the final netlist without physical-only cells
``LEVEL_physical.v``                    the same with fill, tap and decap cells
``LEVEL.spef``                          the parasitics of the kit's one extraction corner,
                                        which serve every timing corner
``LEVEL_MODE_CORNER.sdc``               plain SDC of each mode (``func``, ``shift``) and
                                        corner, in ps and fF
``clock_trunk.txt``                     the clock trunk report
``manifest.csv``                        one row a view
======================================  =======================================================

The SDC files are written by ``write_sdc`` from the level's own constraints,
read as the final timing reads them. Their port delays name a register clock
pin as reference (``-reference_pin``), which is how the level's constraints
count the budgets from the mean register arrival at each corner. For flat
timing, read both netlists, link ``ferrite_glu`` and read the partition's
SPEF once for each of ``u_bank0`` to ``u_bank3`` (``read_spef -path``).

The manifest gives for each view its level, corner, mode, size, sha256, the
final database that it comes from with the time that database was written,
the run record and the git commit. A build from the checkout takes the
commit from ``git describe``. A hand-off of older databases names both on
the command line, for example::

    make handoff BANK_HANDOFF_RUN="merge_bank port-chain ECO" BANK_HANDOFF_COMMIT=6cac7a5 \
        TOP_HANDOFF_RUN="ferrite_glu third route" TOP_HANDOFF_COMMIT=70e9fd2

The manifest is not written when a view is missing or empty, or when a trunk
report has no verdict, as ``make handoff-fault`` shows.

The clock trunk report lists all clock trunk wire of a level, that is every
clock net above the leaf buffers, by layer. It gives the totals per layer,
the share on the level's trunk layers (M5 and M6 in the partition, M6 and M7
at the top), the wire below them that only reaches a pin, and every net with
wire elsewhere. Its last line is the verdict of ``scripts/check_clock_trunk.py``,
which ``make signoff`` judges separately. ``make clock-trunk-fault`` shows it
failing on a copy of the partition with a trunk net rewired on M3.

=========  ======  ===========  ======  ==========  ==========  ============  ===========================
level      layers  trunk wire   on the  pin access  elsewhere   nets with     run
                                layers  below them              wire
                                                                elsewhere
=========  ======  ===========  ======  ==========  ==========  ============  ===========================
partition  M5, M6  3,438.3 um   84.9%   6.3%        303.5 um    137           *merge_bank port-chain ECO*
top        M6, M7  16,421.4 um  67.3%   3.9%        4,723.7 um  459           *ferrite_glu third route*
=========  ======  ===========  ======  ==========  ==========  ============  ===========================

Known limitations
-----------------

The block is not signed off. ``signoff/pending`` lists every miss, and these
are the ones that touch integration:

* Both levels pass ``signoff run``. The top's registers arrive within 387.7
  to 612.2 ps at SS and 236.0 to 377.3 ps at FF. Setup and hold meet at
  every corner and mode, by +6.1 ps at SS and +2.3 ps at FF (*ferrite_glu
  skew round with wire models on the seventh route*), so
  the block leaves little timing margin to the chip at those corners. Its
  Liberty views carry these arrivals, so the chip's timing against the
  block moves with the next top route.
* Skew through the hierarchy is 93.5 ps at worst at SS, against 100 ps, on
  a pair from a top ``bank_valid`` register to a partition's port input
  clock gate, which stands 113 to 136 ps before the partition's registers;
  the top's ECO brings those registers early on leaves of their own (same
  run). The partition's port registers lie within 57.1 ps of their mean at
  SS (*merge_bank fifth route*).
* Data transition is within 100 ps at every pin of both levels, and clock
  transition within 60 ps at every register clock pin at TT (53.9 ps at the
  top). Over every pin of the tree, clock transition reaches 99.3 ps at SS
  at a trunk buffer input of the top, and 64.6 ps at SS on 13 leaf buffer
  inputs of the partition, against 60 ps (same run, *merge_bank fifth
  route*). A later build of the partition with stronger tree buffers has
  no tree pin over 60 ps (58.0 ps at SS, *merge_bank clock slew*); it is
  not in this hand-off.
* The static drop passes at both levels: the top's own drop is within
  1.5% and the combined drop at the partitions 0.81% at most, the
  partition's own drop 0.21% (estimates, *ferrite_glu seventh route*,
  *merge_bank fifth route*).
* The top's routed GDS holds the partition's signed-off fifth route, and
  the top was timed with its views; its tree was balanced against the
  fourth route's views, whose clock arcs lie up to 29.5 ps later at SS.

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
