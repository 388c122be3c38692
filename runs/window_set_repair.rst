Window set and APB bridge repair, and the top's new run
=======================================================

Two faults of the frozen top showed at its ports with legal input (rows F1
and F2 of *Ferrite-GLU design review*). We repaired both in the RTL and
started a new run of the top instead of an ECO on its routed database: the
machine's build folder was empty at the start of this work, so the frozen
top would have had to be built again before any ECO, and the new run takes
the same stages. The partition's RTL did not change.

Faults and repair
-----------------

**Window set.** The input register kept only a beat's window number, and
address stage A read the window's active set when the beat issued. A beat
waits in the head or skid place without bound while the lane crossbar has no
free place or its slot is closed, so a beat accepted long before a
``WIN_CTRL`` write was translated with the new set. Commit e321efe gave the
head and skid places the whole active set (76 bits), taken at the
handshake, and stage A the carried set. Its synthesis gave 51,311 logic
cells, over the size bar::

  FAIL  size         1 of 2 items passed, 14 s
          fail cells: 51311 cells (at most 51000), buffers and ties aside; 34000 planned

The head place chose between skid and pins for the 76 set bits as well. At
most two beats wait, so commit ae77e24 writes the set at the handshake into
one of two set registers used in turn and reads it when its beat issues. A
set is written once and never moves, and the path from ``vc_idx_window``
ends at the set registers::

  PASS  size         2 of 2 items passed, 26 s
          pass cells: 50659 cells (at most 51000), buffers and ties aside; 34000 planned

**APB bridge.** The result registers' clock gate was enabled by
``access_valid || !core_rst_n``, so during a core reset the read data and
error reloaded every ``clk_core`` cycle from the window registers, which the
reset clears, while the ``pclk`` side could still complete on the
synchronized acknowledge. The access fields reloaded the same way. Commit
e321efe loads the result registers only on ``access_valid`` and the access
fields only on a captured request, both with ``core_rst_n`` high, and the
held fields on the ``pclk`` side only while idle and out of the APB reset.
A reading of the repair found that without the ``core_rst_n`` term both
registers still loaded at the reset's first edge (row F3).

Bench
-----

The directed tests were written from the interface text and the failing
cases. A run of the bench built with the RTL of commit 495e9ab and the new
bench, against the same bench with the repaired RTL (``make sim``):

==========================  =============================================  =========================
test                        RTL of 495e9ab                                 repaired RTL
==========================  =============================================  =========================
window_stall                FAIL: slot 2 beats 2 and 3, accepted 472       PASS, 32 of 32 beats use
                            cycles before the write's setup phase, ask     the right set
                            for line 0x2000140 (new set), expected
                            0x0010140
window_skid                 FAIL: slot 1 beat 0, behind the held beat of   PASS, 8 of 8
                            slot 0, asks for line 0x0200010, expected
                            0x0001010; the held beat also took the new
                            set
window_rewrite (random)     FAIL, 104 errors, with the scoreboard now      PASS
                            holding every beat to the rule
apb_read_core_reset         FAIL: offsets 29 to 43 end with pslverr 0 and  PASS, 9 offsets end with
                            data 0 (both addresses:                        pslverr 1 and 22 with the
                            ``EEEEEEEEEXXXXXXXXXXXXXXXVVVVVVV``)           value
                            (``EEEEEEEEEVVVVVVVVVVVVVVVVVVVVVV``)
==========================  =============================================  =========================

``signoff`` allows at most 12 bench runs, so test=window_rewrite runs
window_stall and window_skid ahead of its random rewrites, and
test=apb_read_core_reset is the twelfth run. On the RTL of ae77e24 all 12
runs of ``make sim`` pass (throughput 4.000 indices per cycle, latency 10
cycles), and ``signoff run --only lock,design,bench,mutants,coverage,size``
gives design 14 of 14, bench 16 of 16, coverage 3 of 3 and mutants 29 of 30
and 20 of 20. The survivor is the fault of the earlier draws, drawn as
mutant 13 on the changed RTL. ``make four-state`` passes.

Partition, built again
----------------------

The partition's RTL is unchanged; it was built from an empty ``build/`` at
commit 495e9ab with ``make bank-views NUM_CORES=8``, beside the bench and
synthesis work above: synthesis to global route 20 minutes, detailed route
53 minutes (0 violations), ECO stage 41 minutes, final 7 minutes, views 2
minutes. Final timing, one corner and mode a session:

=============  ======================  ======================
corner, mode   setup WNS               hold WNS
=============  ======================  ======================
SS func        +6.1 ps                 +21.6 ps
SS shift       +2,168.4 ps             +31.0 ps
TT func        +105.2 ps               +17.1 ps
FF func        +146.5 ps               +7.9 ps
FF shift       +2,312.6 ps             +9.0 ps
=============  ======================  ======================

These are the figures of the partition's fifth route, to the tenth of a
picosecond, and not those of the clean build (+6.5 ps and +7.1 ps).

``signoff run signoff/merge_bank.toml`` on this build, with the lock
compared, with the bench of the repaired RTL (42 minutes at 2 threads)::

  SIGNOFF PASS merge_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, new run
------------

``make top-cts NUM_CORES=10`` and then ``make top-global-route
NUM_CORES=10`` at commit ae77e24 (the input stage of that commit was in the
working tree when the run started; the later commits change documents
only), on the partition's views above. Synthesis to placement took 23
minutes and the clock tree 24 minutes. Against the clean build of the RTL
before the repair (``runs/clean_make_signoff.rst``):

=========================================  =================  =======================
figure                                     this run           clean build, RTL of
                                                              c76a5ba
=========================================  =================  =======================
logic cells after synthesis                50,659             50,898
flops after synthesis                      14,475             14,327
placed cells                               71,106             76,188
setup at SS after placement                -5.3 ps (14)       -9.0 ps (2)
hold at SS after placement                 +13.0 ps           +13.0 ps
setup after the tree's repair (flow)       -99.7 ps (2)       -53.8 ps (8)
hold buffers of the tree's repair          9,915              7,605
top registers' clock arrival at SS         458.6 to 731.6 ps  402.5 to 589.5 ps
=========================================  =================  =======================

The worst placed paths start at the partitions' reset pipeline
(``u_reset_control.g_bank[0].stages[0]``) and end at a drain crossbar
credit and the window registers' synchronous resets, as on the clean
build. The repair's own paths have room at placement, timed at SS with
placement parasitics in a session of their own::

  Startpoint: vc_idx_window[0] (input port clocked by clk_core)
  Endpoint: u_input_stage.g_set[0].set_fields[61]$_DFF_P_
                                  171.09   slack (MET)
  Startpoint: u_input_stage.g_set[1].set_fields[65]$_DFF_P_
  Endpoint: g_strip[3].u_lookup_strip.bank_valid[1]$_SDFF_PN0_
           492.02   slack (MET)

After the tree's repair the worst endpoints are two clock gate enables of
the lane crossbar (``u_lane_xbar.g_waiting[0].u_gate.u_icg/ENA``), where
the clean build's was the response port's gate; the ECO stage's rounds
mended that one there. Of the top's registers, only 31 arrive later than
650 ps at SS, all on two leaf nets of the west trunk
(``clknet_leaf_30_clknet_trunk_west``, 16 registers at 730 ps, and
``clknet_leaf_28_clknet_trunk_west``, 15 at 664 ps): drain crossbar control
of bank 0 and 1 and a few strip registers. Every other register arrives by
623 ps.

The clock path of ``u_drain_xbar.taken[1]`` shows the cause. Its leaf
buffer hangs at the end of a chain of BUFx2 delay pads that the balance
step inserted, and the last two pads drive 15.9 and 20.6 fF at 102 and
139 ps of slew at SS::

     1    0.57    8.95   16.66 1775.81 ^ clkbuf_balance_297/Y (BUFx2_ASAP7_75t_L)
     2   15.88  102.10   43.95 1819.77 ^ clkbuf_balance_296/Y (BUFx2_ASAP7_75t_L)
     4   20.56  138.79   68.20 1887.96 ^ clkbuf_balance_295/Y (BUFx2_ASAP7_75t_L)
    17   18.50   29.29   39.63 1927.59 ^ clkbuf_leaf_30_clknet_trunk_west/Y (BUFx12f_ASAP7_75t_L)

The SRAM clock step had hung the own clock buffers of four lane-store
register files on those two pads' nets, each buffer beside its register
file at the end of a long wire::

  macro_clock: u_lane_store.g_lane\[4\].u_bank.u_ram fed from clknet_balance_295, hold -82.9 ps, setup 146.6 ps
  macro_clock: u_lane_store.g_lane\[5\].u_bank.u_ram fed from clknet_balance_295, hold -55.4 ps, setup 190.1 ps
  macro_clock: u_lane_store.g_lane\[6\].u_bank.u_ram fed from clknet_balance_296, hold -15.4 ps, setup 101.0 ps
  macro_clock: u_lane_store.g_lane\[7\].u_bank.u_ram fed from clknet_balance_295, hold -80.5 ps, setup 179.0 ps

The step feeds an SRAM's buffer from the net of the nearest ungated leaf
buffer, and that net is a pad's output wherever a balance chain ends at
the leaf. The clean build's records do not say where its register files'
buffers hung; its latest register arrived at 589.5 ps.

The clock-tree stage now gives such a pad the tree's buffer
(BUFx12f) right after the SRAM clock step (``flow/ferrite_glu/post_cts.tcl``).
The stage was run again with this change on a copy of this run's
placement, at 4 threads, and swapped six pads::

  post_cts: clkbuf_balance_295 feeds clkbuf_macro_4, now BUFx12f_ASAP7_75t_L
  post_cts: clkbuf_balance_296 feeds clkbuf_macro_6, now BUFx12f_ASAP7_75t_L

=========================================  =================  =================
figure after the clock-tree stage          this run           with the pad fix
=========================================  =================  =================
slew at ``clkbuf_balance_295/Y``, SS       138.8 ps           23.0 ps
leaf 30 of the west trunk, capture edge    679.0 ps           599.7 ps
latest top register at SS                  731.6 ps           622.7 ps
registers later than 650 ps at SS          31                 0
hold buffers of the tree's repair          9,915              8,368
setup after the tree's repair (flow)       -99.7 ps (2)       -99.7 ps (2)
=========================================  =================  =================

The worst setup endpoints after the tree's repair are the two lane
crossbar clock gates whose enables include the core reset. The reset
register (synthesis merged ``core_rst_n`` into
``u_reset_control.g_bank[0].stages[0]``, which has the same input) is
clocked at 563 ps through five balance pads, the gates at 364 ps on the
south trunk, and the reset takes 1,055 ps through 19 buffers to their
enables (the fixed tree, SS, placement parasitics)::

  u_lane_xbar.g_waiting[0].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1517.22 1617.81 -100.59 (VIOLATED)
  u_lane_xbar.g_waiting[1].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1517.14 1617.24 -100.10 (VIOLATED)
  u_lane_store.g_lane[7].u_bank.u_ram/raddr_in[3] (fakeregfile_64x64) 1696.17 1725.50  -29.33 (VIOLATED)

The change alters an input of the clock-tree stage, so the next
``make top-route`` builds the tree and the global route again; the global
route below ran on the tree without the change.

.. image:: window_set_repair_placed.png

The placed top of this run: partitions grey, flops red, clock gates yellow,
buffers green, other logic blue.

Global route, stopped
---------------------

``make top-global-route`` ran on the tree without the pad fix. The route
itself converged with no overflow, at 22.8% of the resources (26.2% on
the clean build)::

  Total          8721753       1991660           22.84%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1327913 um

The repair after it took 63 minutes (4,900 buffers in 2,702 nets, 431
cells resized), and setup repair at global route ended at -172.6 ps on 10
endpoints, the lane crossbar's clock gate enables first (the clean build:
-37.9 ps). Hold repair then stayed at -9.3 ps (TNS -75.8 ps) on
``g_strip[3].u_req_strip.arbiter_entry[1]`` from its 670th iteration to
its 1,540th, adding about ten buffers every ten iterations without a
change. The stage was stopped there, 2 hours 13 minutes after it began,
with no database written. The late leaves and the reset path to the clock gates above
both feed these figures, so the next run judges them on the fixed tree.

Second placement and clock tree: the core reset's inverter
----------------------------------------------------------

The path of the worst setup after the tree, by cell place, shows the
cause. Synthesis keeps ``core_rst_n`` in the true polarity behind one
inverter (``_49800_``), which drives 446 of the reset's loads. Global
placement had left that inverter at (324, 219) at the east end of the
north strip, the far end of the register's own tree, although 357 of its
loads lie west of x = 120 um. The reset to the lane crossbar's gates ran
there from the register at (24, 48) and came back::

   798.2 place69579/Y     BUFx12f_ASAP7_75t_SL (69.0, 208.2)
   961.3 place69576/Y     BUFx12f_ASAP7_75t_SL (280.9, 219.2)
   983.4 _49800_/Y        INVx5_ASAP7_75t_SL   (323.1, 220.1)
  1072.9 place56835/Y     BUFx12f_ASAP7_75t_SL (219.8, 217.9)
  1182.2 place56833/Y     BUFx12f_ASAP7_75t_SL (71.7, 208.7)
  1617.8 u_lane_xbar.g_waiting[0].u_gate.u_icg/ENA

``flow/ferrite_glu/reset_drivers.tcl`` (commit 5343374) runs at
placement before repair_design. It takes off the 53 buffers behind such
an inverter, splits its loads into at most four groups by k-means on
their places, and gives each group an inverter at its centroid, fed from
the nearest buffer of the register's own tree, which stays::

  reset_drivers: _49800_ at (50.2, 115.8) drives 300 loads, fed from place69581 21.8 um away
  reset_drivers: reset_inverter_1 at (361.8, 227.0) drives 36 loads, fed from place69572 0.7 um away
  reset_drivers: reset_inverter_2 at (201.7, 26.8) drives 75 loads, fed from place69549 3.3 um away
  reset_drivers: reset_inverter_3 at (321.7, 229.7) drives 35 loads, fed from place69571 5.3 um away

A first form fed every inverter from the register itself, and
repair_design then laid some 40 BUFx2 along the wire to the north-east
group: -934.7 ps at the start of the placement's timing repair, so that
run was stopped. A second form split the inverter before global placement,
where the cells have no places yet (the placement without pins is skipped
on this floorplan), so its groups were arbitrary; it was stopped as well.
The form above was judged first on the global placement alone, with
repair_design and placement parasitics in a session of its own: setup
+39.1 ps against -4.3 ps without it. ``make top-cts NUM_CORES=10`` then
built placement and tree again (placement 22 minutes, tree 25 minutes):

=========================================  =================  =================
figure                                     first placement    reset inverters
                                           and tree           split (5343374)
=========================================  =================  =================
setup at SS after placement                -5.3 ps (14)       +12.0 ps (0)
hold at SS after placement                 +13.0 ps           +13.0 ps
setup after the tree's repair (flow)       -99.7 ps (2)       +0.7 ps (0)
hold buffers of the tree's repair          9,915              4,590
top registers' clock arrival at SS         458.6 to 731.6 ps  443.6 to 604.0 ps
skew of a partition to the top mean, SS    not recorded       57.9 ps (u_bank0)
=========================================  =================  =================

The second column has the pad fix as well. Timed at SS in a session of
its own on the tree's database with placement parasitics, the lane
crossbar gate that missed by 100.6 ps has +259.3 ps, and the reset's
worst path, to ``u_rsp_strip.u_gate.u_icg/ENA``, +40.7 ps. That session
reads -19.0 ps on scan inputs (``u_addr_gen.base_line_a[12]/SI``, where
the flow's SDC leaves the scan enable free), -15.4 ps at
``u_rsp_input.u_gate.u_icg/ENA`` and -7.5 ps at the output
``rt_req_valid``, where the flow's two-corner repair read +0.7 ps.

.. image:: window_set_repair_cts.png

The top after this clock tree: partitions and register files grey, flops
red, clock gates yellow, buffers green, other logic blue.

Second global route, stopped in hold repair
-------------------------------------------

``make top-global-route NUM_CORES=10`` on the tree above (commit 5343374).
The route converged with no overflow, at 22.67% of the resources. The
repair after it took 3,429 seconds (4,757 buffers in 2,625 nets), and setup
repair at global route went from -163.5 ps on 137 endpoints to +0.006 ps,
with none left (-172.6 ps on the first run, with the late leaves and the
reset path to the clock gates).

Hold repair found 3,377 endpoints inside its 12 ps margin, the worst at
-47 ps. By about its 900th iteration the worst slack in its report was
-2.0 ps (TNS -5.9 ps), on ``g_strip[3].u_req_strip.arbiter_node[3]``, a
path from a partition output to a flop's D pin, and it stayed there to
past the 3,320th iteration, while the buffer count went on rising. We
read this as a loop on that one path, with no change, and stopped the
stage at 11:38 UTC with no database written. The cap of 1,200 iterations
that commit 5343374 passed to repair_timing (the log's command line shows
it) had not ended it.

That reading was wrong. The next run (below) shows the same figures, and
its log's last column names the worst endpoint, not the one being
repaired: in one pass the repair takes each of the 3,377 endpoints once,
and after the 900th it brings endpoints with real slack between 0 and
12 ps up to the margin, which the WNS and TNS columns (real slack) do
not show. The stopped stage was most likely near the end of its first
pass.

On the tree's database, in a session of its own at FF with a 30 ps margin,
``repair_timing -hold -max_passes 1`` made one pass over 19,582 endpoints
(10,378 buffers) and ended. Commit 71a121a, written on the wrong
reading above, repairs setup first and then hold in single passes, until
no endpoint is inside the margin, a pass takes less than 2% off the
summed shortfall, or 25 passes have run. It still bounds the repair by a
measure of what each pass gained, where the flow's own loop has no bound
but its passes.
It writes the database before the timing repair beside the stage's own,
so that hold repair can be tried again without the hour of repair_design.
On the kit's gcd design with a 60 ps margin the loop went from 34
endpoints (629.4 ps short) to 15 (52.2 ps) and then none.

Third build, from an empty build folder, through global route
-------------------------------------------------------------

The machine's build folder was empty again, so both levels were built from
commit 71a121a.

Partition: ``make bank-views NUM_CORES=8``, 1 hour 48 minutes. Its
figures are those of its fifth route: setup +6.1 ps at SS, hold +7.9 ps
at FF (functional mode). ``make signoff-check-merge_bank`` on it:
``SIGNOFF PASS merge_bank: 29 passed``, the lock compared.

Top: ``make top-global-route NUM_CORES=14``, started at 16:21 UTC:
synthesis to placement 21 minutes, the clock tree 23 minutes, global
route 7,551 seconds (2 hours 6 minutes), ended at 19:01 UTC. Placement and
tree repeat the 10-thread run above figure for figure: setup +12.0 ps and
hold +13.0 ps at SS after placement (71,078 cells placed), the same four
reset inverters, 4,590 hold buffers in the tree's repair, top registers
443.6 to 604.0 ps at SS and 264.2 to 372.8 ps at FF, skew of a partition
to the top mean 57.9 ps at SS and 47.5 ps at FF (u_bank0).

Global route:

=========================================  ==============================
figure                                     this build
=========================================  ==============================
resources used, overflow                   22.67%, 0
wire length                                1,317,680 um
repair_design                              2,937 s, 4,757 buffers in
                                           2,625 nets
setup repair                               137 endpoints, 303 s
hold before repair, 12 ps margin           3,377 endpoints, 35,945.8 ps
                                           short
after pass 1 (3,112 s)                     58 endpoints, 318.8 ps
after pass 2 (65 s)                        1 endpoint, 2.7 ps
after pass 3 (10 s)                        1 endpoint, 2.7 ps: stopped
antenna violations                         0 nets, 0 pins
=========================================  ==============================

The final congestion report, by layer::

  M2             1572633        496414           31.57%             0 /  0 /  0
  M3             2049772        571531           27.88%             0 /  0 /  0
  M4             1580948        422400           26.72%             0 /  0 /  0
  M5             1521355        235665           15.49%             0 /  0 /  0
  M6             1015634        212318           20.90%             0 /  0 /  0
  M7              981395         39300            4.00%             0 /  0 /  0
  Total          8721737       1977628           22.67%             0 /  0 /  0

Pass 1's summary line reports 118 hold buffers, while the count column of
its own table rose past 800 and went back through zero, so that figure is
not relied on. The flow's report after timing repair, in its session
with both corners loaded::

  tns max -8.08
  wns max -4.25
  setup violation count 4
  hold violation count 0
  max slew violation count 93
  max cap violation count 0

Its worst setup path is a scan hop, ``u_rsp_input.line_data[169]`` QN to
``u_addr_gen.base_line_a[12]/SI`` through some thirty BUFx2 repeaters,
which the flow's SDC times because it leaves the scan enable free. After
that report the stage's own post-route step repaired slew again (394
buffers in 316 nets) and hold (83 endpoints, 78 buffers, worst then
+12.0 ps) and moved 1,827 trunk guides to the trunk layers. Timed at SS in
a session of its own, functional mode, with placement parasitics on the
written database: setup -7.9 ps on 2 endpoints, the worst
``rst_core_n`` to the output ``rt_req_valid`` through seven buffers, and
hold +38.0 ps.

.. image:: window_set_repair_grt.png

The top after global route: partitions and register files grey, flops
red, clock gates yellow, buffers green, other logic blue.

The comment over the hold repair in ``pre_global_route.tcl`` was corrected
after this build, in a commit that changes no command; the stage's input
hash in this build folder was brought up to date by hand so that the
detailed route starts from this database.

Detailed route of the third build, stopped
------------------------------------------

``make top-route NUM_CORES=10`` on the global route above, commit 5ad0fe1.
The detailed router's violation count by pass:

=========  ====================================================
passes     violations
=========  ====================================================
0 to 4     44,370; 13,120; 12,714; 3,150; 1,952
5 to 9     1,423; 1,223; 1,104; 802; 701
10 to 16   642; 550; 499; 444; 444; 440; 413
17 to 25   2,191; 1,210; 852; 689; 460; 442; 439; 433; 2,742
=========  ====================================================

The first pass took 18 minutes and 35.8 GB. From pass 10 on, each pass
ran on about one thread for 10 to 20 minutes, and the count did not fall
below 400. The run ended with the working session in pass 26; its log's
last line came 6 hours 23 minutes after the start. The clean build's route
had ended in 9 passes.

The router's reports place the markers (pass 10: 641 of 642; passes 20
and 25: all) in x 39-47 um, y 130-168 um, east of the lane store's
register files. By type, in pass 10: end-of-line keep-out 327, short 147,
end-of-line spacing 79, metal spacing 49, cut spacing 36; by layer M2 282,
M4 157, M3 144. The cells there are the lane store's read mux, mostly
AO222x2 (367 in x 38-48 um, y 136-168 um), with AO32x1 and AO22x1.

Cause. The blockage that keeps cells 8 um off the register files' pin
edge (x 34.06-39.84 um) comes in only after global placement, since the
global placer counts every blockage against each drain FIFO region. Global
placement had put 774 cells inside that strip, at the same density as
the area east of it, and the legalizer pushed them all into the first free
column: in 2 um columns over the register files' height, x 40-42 um held
98% of its sites after legalization against 44% after global placement.
In 6 um tiles the placed top peaked at 28.1 signal pins per square micron
there (x 42-48 um, y 156-162 um, 79% of the sites, 50 AO222x2), against
a die median of 4.9 and 19.1 at the same place after global placement; 584
of the 826 AO222x2 cells west of x 60 um and north of y 115 um had a
signal cell abutting them.
The clean build took the same step, and its database is gone, so how
crowded that column was there is not known.

Trials from the same global placement, at 4 threads, on a copy of the
build folder (placement stages 3_4 to 3_6 only):

==========================================  ===========  ===========  ============  ===========
trial                                       x 40-42 um   peak pins    AO222x2 with  setup / hold
                                            site use     per um²      a neighbour   at SS (ps)
==========================================  ===========  ===========  ============  ===========
as built (commit 5ad0fe1)                   98%          28.1         584 of 826    +12.0 / +13.0
legalizer padding of 2 sites at AO222x2     92%          29.1         0 of 827      +11.8 / +12.9
strip's cells spread over 16 um east        55%          27.3         510 of 828    +11.2 / +13.0
spread, and 1 site of padding at AO222x2    55%          27.6         0 of 822      +12.7 / +12.9
==========================================  ===========  ===========  ============  ===========

An incremental global placement after the blockage was tried and stopped:
with every cell placed it does nothing, and with the strip's cells unplaced
it unlocked every cell at a target density of 0.24, and the wire length
rose from 0.87 m to 2.5 m.

Commit c481236 takes the last trial: ``pre_resize.tcl`` moves each cell of
the strip east by its place in the strip, over ``PLACE_STRIP_SPREAD`` =
16 um, before legalization, and ``pre_detail_place.tcl`` pads each
AO222x2 by ``PLACE_PAD_SITES`` = 1 site on either side at legalization.
The peak pin density in 6 um tiles falls little, since the read mux itself
stays where global placement put it; what changes is the packed column and
the pins of abutting seven-pin cells, which is where the markers were.
Whether the router converges is judged only by the route below.

Fourth build, from placement
----------------------------

``make top-route NUM_CORES=14`` at commit c481236, on the build folder of
the third build, started at 04:22 UTC. The input hash of placement changed,
so the top ran again from global placement; synthesis and floorplan were
kept.

Placement repeats the last trial figure for figure: 774 cells spread from
the strip, setup +12.7 ps and hold +12.9 ps at SS (71,086 cells placed),
x 40-42 um at 55% of its sites, no AO222x2 abutting a signal cell, peak
27.6 signal pins per square micron (x 48-54 um, y 144-150 um). The tree's
repair ended with its worst setup at +0.1 ps and placed 5,078 hold buffers
(4,590 in the third build). Top registers 443.6 to 604.0 ps at SS and
264.2 to 372.8 ps at FF, skew of a partition to the top mean 57.9 ps at SS
and 47.5 ps at FF (u_bank0), as in the third build.

Global route, 2 hours 19 minutes, ended at 07:26 UTC:

=========================================  ==============================
figure                                     fourth build (third build)
=========================================  ==============================
resources used, overflow                   22.70%, 0 (22.67%, 0)
wire length                                1,319,140 um (1,317,680 um)
repair_design                              3,511 s, 4,817 buffers in
                                           2,647 nets
hold before repair, 12 ps margin           3,294 endpoints, 30,163.4 ps
                                           short (3,377, 35,945.8 ps)
after pass 1 (3,278 s)                     65 endpoints, 499.2 ps
after pass 2 (70 s)                        1 endpoint, 5.8 ps
after pass 3 (8 s)                         none
antenna violations                         0 nets, 0 pins
flow's report after repair                 setup -9.83 ps, 2 endpoints
                                           (-4.25 ps, 4)
=========================================  ==============================

The worst setup path in the flow's report runs from
``u_addr_gen.g_lane[3].u_lane.tag[26]`` to
``u_lane_xbar.g_waiting[1].beat[162]``; the ECO rounds repair setup on
extracted parasitics. The stage's post-route step then repaired slew (485
buffers in 359 nets) and hold (61 buffers). Its legalizations do not pad
the AO222x2 cells: after global route 46 of the 822 abut a signal cell
again.

By layer, after global route::

  M2             1572640        494868           31.47%             0 /  0 /  0
  M3             2049772        569519           27.78%             0 /  0 /  0
  M4             1580948        422208           26.71%             0 /  0 /  0
  M5             1521355        234005           15.38%             0 /  0 /  0
  M6             1015634        218018           21.47%             0 /  0 /  0
  M7              981395         40931            4.17%             0 /  0 /  0
  Total          8721744       1979549           22.70%             0 /  0 /  0

Detailed route, 52 minutes 56 seconds at 14 threads, 38.3 GB at its
peak, ended at 08:20 UTC. Violations by pass: 43,521; 12,422; 11,757;
2,076; 611; 250; 87; 34; 26; 26; 12; 12; 1; 1; 0. The read mux's area no
longer leads: of the 12 markers in pass 10, two lay there (x 50 um,
y 159-160 um), the rest in the south strip at x 136-164 um, y 22-33 um. The
routed wire is 1,165,933 um (M2 256,874, M3 348,667, M4 272,900, M5
135,199, M6 126,592, M7 25,698 um) with 1,125,599 vias, and filling placed
190,094 filler cells.

.. image:: window_set_repair_route.png

The top after detailed route and fill: partitions and register files dark
grey, flops red, clock gates yellow, buffers green, other logic blue,
filler light grey.

Fifth build, from an empty build folder
---------------------------------------

The machine's build folder was empty again, and the fourth build's routed
database was gone with it, so both levels were built from commit 5641cde
(the RTL of ae77e24 and the flow of c481236; the later commit changed
documents only).

Partition: ``make bank-views NUM_CORES=8``, 2 hours 3 minutes (00:56 to
02:59 UTC): synthesis to global route 21 minutes, detailed route 55
minutes (0 violations after 8 passes: 13,780; 3,169; 2,568; 127; 10; 1;
1; 0), ECO stage 38 minutes, final stage and views 9 minutes. Its
final timing, one corner and mode a session, repeats the fifth route's to
the tenth of a picosecond: setup +6.1 ps at SS, hold +7.9 ps at FF
(functional mode), hold +9.0 ps at FF in the shift mode.
``make signoff-check-merge_bank NUM_CORES=1`` on this build, beside the
top's run (85 minutes), with the lock compared::

  SIGNOFF PASS merge_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top: ``make top-route NUM_CORES=14``, started at 02:59 UTC. Synthesis to
placement took 22 minutes and the clock tree 20 minutes. Placement
repeats the fourth build figure for figure: setup +12.7 ps and hold
+12.9 ps at SS, 71,086 cells placed, utilization 58.4%. The tree's
repair placed 5,078 hold buffers, as in the fourth build.

The global route started at 03:41 UTC. The working session ended before
it did, and the next machine's build folder was empty again, so the fifth
build ends at its clock tree.

Sixth build, from an empty build folder
---------------------------------------

The build folder was empty again, so both levels were built again
from commit 1f7b377 (the RTL of ae77e24 and the flow of c481236; the later
commits changed documents only). This machine's cores (Xeon at 2.0 GHz)
run the flow more slowly than the one of the fifth build.

Partition: ``make bank-views NUM_CORES=8``, 3 hours 46 minutes (22:27 to 02:13 UTC): synthesis to
global route 44 minutes, detailed route 1 hour 39 minutes (0 violations
after 8 passes, the same counts as the fifth build: 13,780; 3,169; 2,568;
127; 10; 1; 1; 0), ECO stage 1 hour 6 minutes, final stage and views 16 minutes. Its
final timing repeats the fifth route's to the tenth of a picosecond:
setup +6.1 ps and hold +21.6 ps at SS, hold +7.9 ps at FF (functional
mode), hold +9.0 ps at FF in the shift mode.
``make signoff-check-merge_bank NUM_CORES=1`` started on it at 02:13 UTC,
beside the top's run, and had not ended at this commit.

Top: ``make top-cts NUM_CORES=14``, from 02:13 UTC. Synthesis to
placement took 38 minutes, the clock tree 33 minutes and the partition
skew report 2 minutes. Placement repeats the fourth and fifth builds
figure for figure: setup +12.7 ps and hold +12.9 ps at SS, 71,086 cells
placed, utilization 58.4%. The tree's repair placed 5,078 hold buffers,
as in both. The partition skew report reads the top registers' clock at
445.8 to 604.0 ps at SS and 266.4 to 372.1 ps at FF, and the skew of a
partition to the top mean 54.5 ps at SS and 45.7 ps at FF (u_bank0). The
fourth build's lines above give 443.6 ps, 57.9 ps, 264.2 ps and 47.5 ps;
the cause of the difference was not traced.

``make top-global-route NUM_CORES=14`` started at 03:26 UTC and was
stopped by hand at 03:31 UTC. It takes about 2 hours 20 minutes on the
fifth build's machine, and could not end before this commit had to land.
The sixth build thus stops after the clock tree, at commit 1f7b377.

What had not run by the sixth build
-----------------------------------

The ECO rounds, the crossing, feed and port stages, the final stage and
views, ``signoff run`` at the top, and the own checks of the top (flat
timing, hierarchy skew, combined IR, clock slew and trunk, scan shift,
SLVT share) have not run on the repaired RTL. The one routed database of
the repaired top, the fourth build's, was lost with its build folder. The
sixth build's folder holds the partition and the top to its clock tree.
On a machine that keeps it, ``make top-route NUM_CORES=14`` goes on with
the global and detailed route, then ``make top-eco``, ``make
top-crossing``, ``make top-feed``, ``make top-port``, ``make top-final``
and ``make signoff``; each stage and each ECO round leaves a marker, so a
build stopped between them goes on from the next. From an empty build
folder the flow takes about 15 hours on the fifth build's machine and
longer on the sixth's, against a working session of 8 hours.

The seventh build, on the partition's views of commit 391a18a, is
recorded in ``runs/repaired_top_seventh_build.rst``.
