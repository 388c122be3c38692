ferrite_glu bump plan
=====================

The top's sign-off run on its sixth route read a static drop of 1.76%
(12.3 mV) on ``VSS`` at ``u_lane_store.g_lane[6]``, the lane store's
north-west register file, against the top's share of 1.5%. ``VDD`` passed
at 1.16% (*ferrite_glu sixth route*). This record traces the ``VSS`` drop to
the bump plan and moves the origin of the bump array from the core's
south-west corner to its north-west corner. Pitch, pad and checkerboard are
unchanged, and so is the grid.

Cause
-----

Each rail has a bump every 50 um in x and y, and the two rails interleave
in a checkerboard, so bump rows are 25 um apart and alternate between the
rails. The core is 237.6 um high and a pad is 16 um wide, so nine rows fit,
five of ``VDD`` and four of ``VSS``, with about 22 um to spare. Counted from
the south-west corner, the rows lay at y = 9.1 (``VDD``), 34.1 (``VSS``) and
so on up to 209.1 um (``VDD``). The spare height was at the north edge, where
the next ``VSS`` row (y = 234.1 um) would have put its pad 2.3 um past the
die.

The lane store stands near the west edge from y = 121.0 to 233.2 um, so
its north end is 5.5 um below the core's edge. Its eight register files draw
5.9 mW each in the drop analysis (the kit's Liberty figure and the 1.5 mW of
``power.macro_mw``), 47.6 mW in 16.7 x 112.2 um, and are the densest load of
the die. The north end had a ``VDD`` bump beside it, but its nearest ``VSS``
bump stood at (34.1, 184.1) um, 38 um from the worst pin and 49 um below the
lane store's north end. No ``VSS`` bump column lies west of x = 26 um.

The current report shows the path. From that bump's feed points (y = 178 to
190 um), 13.3 mA of ``VSS`` current flows north on M9 across y = 200 um
(west of x = 100 um), against 3.6 mA on M7, and M8 carries 8.9 to 9.1 mA
west across x = 20 to 30 um above y = 185 um. The voltage report shows where
the drop is taken. Cells right beside the lane store draw little current,
so their rails sit close to the mesh above them::

  rail  cells west of the lane store   cells east of it    worst register file pin
        (x < 15 um, y = 215 to 235)    (x = 35 to 45 um)
  VSS   9.8 to 10.4 mV                 5.1 to 6.6 mV       12.3 mV (g_lane[6])
  VDD   1.7 to 3.6 mV                  2.6 to 3.2 mV        8.1 mV (g_lane[5])

So about 10 of the 12.3 mV on ``VSS`` are taken in the M8 and M9 mesh
between the bump and the lane store's north end. The lane store's own grid
(M7 down to the register files' M4 straps) adds 2 to 4 mV on either rail. The
mesh is already at the widest straps that M8 and M9 allow
(*ferrite_glu lane-store supply grid*), so the feed points had to come closer.

Fix
---

``flow/ferrite_glu/bumps.py`` now lays the array out from the core's
north-west corner. ``VDD`` keeps the corner, the columns are the same
(``VDD`` at x = 9.08 + 50k um, ``VSS`` 25 um further east), and the rows count
down from y = 230.68 um. The spare 22 um now lie at the south edge, where the
south strip's cells draw far less current per area than the lane store. Over
the lane store's north end there is now a row of each rail. ``VDD`` stands at
y = 230.68 um and ``VSS`` at 205.68 um, both within the span of
``g_lane[6]`` and ``g_lane[7]``, and the nearest ``VSS`` bump is 20 um from
the former worst pin. The plan still has 50 ``VDD`` bumps with 390 feed
points and 36 ``VSS`` bumps with 276, and no pitch changed.

``signoff/ferrite_glu_bumps.toml`` was regenerated from the sixth route's
final database. The final stage writes the file again from its own grid and
stops on a difference, so the two must change together.

Two other regular plans were weighed and not run. With the rails swapped in
the checkerboard, the problem moves to ``VDD`` (*ferrite_glu lane-store
supply grid*, Other loads). An array centred in the core puts the top
``VSS`` row at y = 194.9 um, still 38 um below the lane store's north end.

Results
-------

Both plans were judged by ``signoff run ... --only ir`` (two threads) on the
sixth route's final database, each from a copy of the checkout whose only
change is the bump file. That configuration took the partitions at 21.81 mW
each from the partition's fifth-route sign-off run. The reports are kept
outside the repository, in ``/var/cache/ferrite/s13_ir/so_base`` (old plan)
and ``so_nw`` (new plan). The old plan reproduced the figures of the sixth
route's sign-off run::

  before  drop/VDD  1.1604 % (at most 1.5), 8.12 mV at u_lane_store.g_lane[5].u_bank.u_ram (27.66, 191.04)
  before  drop/VSS  1.7619 % (at most 1.5), 12.3 mV at u_lane_store.g_lane[6].u_bank.u_ram (19.3, 219.12)
  after   drop/VDD  1.016 % (at most 1.5), 7.11 mV at u_lane_store.g_lane[3].u_bank.u_ram (27.66, 162.96)
  after   drop/VSS  1.2139 % (at most 1.5), 8.5 mV at u_lane_store.g_lane[6].u_bank.u_ram (19.3, 219.12)

==========================================  ====================  ====================
figure                                      south-west origin     north-west origin
==========================================  ====================  ====================
``VDD`` worst                               1.16% (8.12 mV),      1.02% (7.11 mV),
                                            ``g_lane[5]``         ``g_lane[3]``
``VSS`` worst                               1.76% (12.33 mV),     1.21% (8.50 mV),
                                            ``g_lane[6]``         ``g_lane[6]``
``VSS`` at cells west of the lane store     9.8 to 10.4 mV        6.4 to 6.8 mV
``VSS`` at cells east of the lane store     5.1 to 6.6 mV         1.3 to 2.6 mV
``VDD`` worst in the north strip            4.45 mV               3.21 mV
``VSS`` worst in the north strip            7.82 mV               3.91 mV
``VDD`` worst in the south strip            3.19 mV               2.91 mV
``VSS`` worst in the south strip            2.53 mV               3.55 mV
nearest ``VSS`` bump to ``g_lane[6]``       38 um                 20 um
==========================================  ====================  ====================

What is left on ``VSS`` lies west of the lane store, since no ``VSS`` bump
column lies west of x = 26 um in either plan.

The own check of the combined drop through the hierarchy
(``scripts/combined_ir.py``) was run on both plans with the same databases,
the partition being its fifth route. It takes cell power at the timer's
default activity (297 mW for the top with its partitions, against 160 mW in
sign-off), so its top figures run higher. Its reports lie beside the
sign-off ones, in ``combined_base`` and ``combined_nw``:

=========================================  ====================  ====================
figure                                     south-west origin     north-west origin
=========================================  ====================  ====================
combined, worst rail                       0.81% (``VSS``)       0.81% (``VSS``)
top at the partitions' pins, ``VDD``       0.563%                0.563%
top at the partitions' pins, ``VSS``       0.596%                0.601%
top worst pin, ``VDD``                     1.534%                1.576%
top worst pin, ``VSS``                     1.750%                1.363%
=========================================  ====================  ====================

At that power the top's worst ``VDD`` pin lies between the lane store and
``u_bank0`` (``place58145`` at 69.4, 123.9 um, 10.74 mV before and
11.03 mV after). At the workload's power the same area reads 4.8 and
4.5 mV at most, far from the limit.

``bumps.py`` reads only the core area and the M9 straps. It gave
byte-identical output on the placed databases of five top runs built with
the current ``pdn.tcl`` and floorplan (the sixth route among them) and on the
sixth route's final database. Top runs started after the sixth route were
not read.

Not checked
-----------

Only the ir group was run, so this is no verdict. The pending row
``ferrite_glu:ir:drop/*`` now fails the run because nothing fails under it,
and must go. Current density was not judged. The register files' power comes
from a typical-only view, so all figures are estimates. The chip's bump map
must place the array as ``bumps.py`` does, which moves every bump row 21.6
um north of the old plan.
