ECO stage on the routed database
================================

Run release-3 left the IHP block 51 ps short of setup at the slow corner on
one endpoint, from ``u_backend/estimator/upd_spare[10]`` to
``g_lane[10].u_lane/acc_skew[23]``. A miss of that size is closed more cheaply
on the routed database than by a new placement, so we added an ECO stage
between ``detail_route`` and ``finish``. It reads ``5_2_detail_route.odb``,
repairs setup and hold in place and writes ``5_3_eco.odb``, which the finish
stage reads instead. The script is ``flow/scripts/eco.tcl`` and runs in the
kit's build folder like every other OpenROAD stage.

How the stage works
-------------------

The main session times and repairs the design. Extraction, routing and the
final check each run in a child session of the same script, because the
extractor rewrites the wires it reads (see below) and the router still holds
over 20 GB on ASAP7 after it has run. Every session adds its lines to
``reports/eco.txt``.

- A child session extracts the routed database with ``extract_corners`` and
  writes the SPEF of each corner. The main session reads those files, so its
  slack is the slack that the finish stage and sign-off report.
- With no setup or hold violation at either corner, the stage copies the
  database unchanged and says so.
- Setup is repaired by sizing. Each cell on the worst path of an endpoint under
  the setup margin is tried in every size of its family, smallest first, and
  the size that gives that endpoint the most slack is kept. A larger size must
  gain at least 1 ps over a smaller one. A size is refused if it makes the
  worst setup slack worse, or takes hold below the smaller of its slack before
  the ECO and the hold margin. Sequential cells keep their size, so that no
  clock net is rerouted.
- Where sizing leaves an endpoint below zero, a logic gate on its worst path
  that already has its largest size and drives four or more loads gets a
  copy beside it, which takes the half of the loads with the least slack.
  The copy is kept if that endpoint gains and the same acceptance holds as
  for sizing. Buffers and inverters are not copied. The net that gave up the
  loads is routed again with the others (added in run release-14).
- Hold is repaired by buffers. Each endpoint with negative hold slack gets the
  smallest buffer that meets the hold margin without taking setup below its
  margin, up to four in a row.
- Unchanged cells are locked around ``detailed_placement``, so only new and
  resized cells move.
- The wires of every net on a changed cell are destroyed, and the main session
  writes ``5_3_eco_repair.odb``.
- Slew is repaired by splitting loads. The loads of a net that are over the
  slew limit get a buffer of their own at their centroid, the smallest whose
  slew at those loads stays within half the limit before the new wire exists.
  Clock nets are left alone.
- The routing session saves the wire of every clock tree net, and the tree
  rule comes off while the routers run. Where the rule widens the wires
  (IHP), the net becomes a special net whose wires are copied into fixed
  shapes, at the rule's width or, on the router's tapers, the default width. The session
  clears the pin access of every cell, runs ``global_route``, which routes
  only the nets without wires, and ``detailed_route``, which keeps the wires
  of all other nets unless it must move them. The tree nets then get their
  rules and saved wires back (see below).
- The last session runs the router's own check around every net that the
  router wrote, new or rewritten, with a widened tree held as shapes again,
  then extracts the database and times both corners.
- The stage fails on any router violation, open net, net over the antenna
  ratio, check marker on a new or rewritten net or negative slack, and it
  reports the pins over the slew limit before and after. Only a clean result
  is renamed to ``5_3_eco.odb``.

.. list-table::
   :header-rows: 1

   * - Report
     - Contents
   * - ``eco.txt``
     - slack before, on the old wires after repair and after routing, cells,
       nets and markers, run time
   * - ``eco_cells.txt``
     - every resized or added cell, with its old and new master
   * - ``worst_paths_eco_before.txt``, ``worst_paths_eco.txt``
     - 20 worst setup paths at the slow corner, before and after
   * - ``worst_hold_eco_before.txt``, ``worst_hold_eco.txt``
     - 20 worst hold paths at the fast corner, before and after
   * - ``route_drc_eco.rpt``, ``drc_eco_check.rpt``
     - markers of the router and of the check with the tree rule
   * - ``electrical_eco.txt``
     - slew and capacitance violators after the ECO

Forms that failed
-----------------

Every form was run with OpenROAD 26Q2 on a routed IHP database, the first
attempt on an earlier one and the rest on that of release-3.

The incremental global router started on the saved guides, with
``repair_timing`` and its default moves, stopped with RSZ-0074 in the first
attempt. With sizing alone (``-sequence sizeup``) the same start now runs, but
the resized nets are estimated from global routes and the repair stops short
of the 30 ps margin::

   [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

   final | 0 | 4 | 0 | 0 | 0 | +0.0% | 0.024 | -60.5 | 0.0 | 2 | u_selector/sel_phase\[35\]$_SDFF_PP1_/D

Without the incremental global router, ``repair_timing`` crashes at its first
resize, because it hooks the global router into the database and that router
holds no routes::

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*) in /usr/local/bin/openroad.bin

The stage therefore sizes cells itself with ``dbInst::swapMaster`` and the
timer, and inserts hold buffers with ``rsz::insert_buffer_before_load_cmd``.
Neither starts the global router.

The first attempt extracted the database in the session that later ran the
router. The detailed router then stopped in its first pass, with 14 such
messages on port nets along the north edge and the notch::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(51.36, 1518.72) end=(51.84, 1518.3), layer Metal2 on net scan_out_0_port
   Error: DRT-1010

The extractor rewrites every wire it reads. On the release-3 database it took
the router's patches from 96,840 to none and the wire points from 1,220,549 to
518,446, and the router cannot read back what it leaves. The untouched
database, read without extraction, routes with no DRT-1010. This is why the
extraction runs in a child session.

Clock tree wires
----------------

The router reads saved wires at the layer's default width and ignores the
rule that a path carries. The IHP tree rule doubles the width on Metal1 to
Metal5 (0.40 um against 0.20 um on Metal2), so the router sees every tree net
narrower than it is drawn. We routed the ECO in three ways.

.. list-table::
   :header-rows: 1

   * - Tree rule while routing
     - Markers by pass
     - Tree nets rewritten
     - Setup, hold fast after
   * - on
     - 594, 575, 575, 7, 1, 1, 0
     - 266 of 268, paths with the rule from 4,719 to 8,420
     - +0.043 ns, +0.008 ns
   * - off
     - 0
     - 266 of 268, paths with the rule from 4,719 to none
     - +0.049 ns, +0.024 ns
   * - off, saved tree wires put back
     - 28, 10, 10, 0
     - none
     - +0.047 ns, +0.024 ns

With the rule on, the router finds 568 spacing markers on the untouched
database in its first pass (202 of the 225 nets in them carry the tree rule,
and the rest are leaf nets beside them). It mends them by rewriting the tree,
and about 3,700 more paths come back with the rule than the first routing drew
with it. The mean clock arrival at the port registers moved from 0.671 to
0.610 ns at the fast corner, and hold at the fast corner fell from +0.024 to
+0.008 ns. The first row is from a run with an uncommitted change to the IHP
SDC, which adds a maximum delay from ``apb_rst_n`` to ``clk``.

With the rule off, the router still writes every tree net back, now without
the rule, so the whole tree would be taken to the default width. The stage
therefore copies each tree net's wire before the routers run and puts it back
afterwards. The router has then kept only the default spacing from wires that
are wider than it saw, which is why the check with the rule on follows. The
check found the same six markers on the untouched database as after the ECO, five of
them on three tree nets and one on ``u_backend/derivative[94]``, and none on a
rerouted net.

Results
-------

The IHP run was made on the committed flow and constraints. It resized three
cells and routed six nets again.

::

   u_selector/_1320_ sg13g2_inv_4 sg13g2_inv_8
   u_selector/place19537 sg13g2_buf_2 sg13g2_buf_4
   g_lane\[10\].u_lane/place21730 sg13g2_buf_1 sg13g2_buf_8

The buffer ahead of the accumulator now drives its three loads in 0.183 ns
instead of 0.252 ns, and the worst setup path is the same endpoint with
+0.047 ns. The largest move in legalization was 6.7 um. The router's passes
ended with 28, 10, 10 and 0 markers, and it rewrote one net besides the six.
The finish stage, given ``5_3_eco.odb`` in place of ``5_2_detail_route.odb``,
reported the same slack and kept every register on a port path within
0.155 ns of the mean arrival.

.. list-table::
   :header-rows: 1

   * - Figure
     - IHP before
     - IHP after
     - ASAP7
   * - Setup WNS, slow / typical / fast
     - -0.051 / +1.209 / n.a. ns
     - +0.047 / +1.229 / n.a. ns
     - +43.0 / +183.2 / n.a. ps, unchanged
   * - Hold WNS, slow / typical / fast
     - +0.171 / +0.083 / +0.024 ns
     - +0.171 / +0.083 / +0.024 ns
     - +30.9 / +19.6 / +10.5 ps, unchanged
   * - Cells changed
     -
     - 3 resized, 0 added
     - none
   * - Nets routed again, other nets rewritten
     -
     - 6, 1
     - none
   * - Router markers, markers on rerouted nets, antenna nets
     -
     - 0, 0, 0
     - n.a.
   * - Run time (four threads)
     -
     - 709 s, of which 235 s in detailed routing passes
     - 136 s

The flow defines only the slow and fast corners. The typical figures were
read in a separate session with the typical Liberty and the unscaled SPEF of
the same extraction. Before the ECO they equal sign-off's for both kits. The
flow times setup only at the slow corner and hold at both, so the fast setup
figures are not given.

ASAP7 passed sign-off in release-2, and the flow's extraction also finds no
violation, so the stage copied the database (the copy is identical to
``5_2_detail_route.odb``)::

   no setup or hold violation, 5_3_eco.odb is a copy of 5_2_detail_route.odb

Hold repair on ASAP7
--------------------

Hold repair was tried on the ASAP7 database of release-2 with an uncommitted
version of the ASAP7 SDC and settings, which times the input ports' hold 20 ps
early and repairs hold with a 10 ps margin. The flow's extraction then finds
14 endpoints short of hold at the fast corner, the worst by 9.5 ps. The stage
put 16 buffers (BUFx2 and BUFx4) ahead of them and routed 30 nets again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS, slow
     - +43.007 ps
     - +43.009 ps
   * - Hold WNS, fast / slow
     - -9.535 / +10.879 ps
     - +0.094 / +31.985 ps
   * - Router markers by pass
     -
     - 65, 5, 5, 0
   * - Tree nets kept, other nets rewritten
     -
     - 94, 1
   * - Check markers near the rerouted nets, on them
     -
     - 94, 0

The worst hold path after the ECO is an input that the stage left alone
(``apb_pwdata[9]``, +0.094 ps before and after), and no repaired endpoint is
among the 20 worst. The detailed routing passes took 23 minutes. The check
over the whole block was killed for memory twice (30 GB beside the router's
session), so it now runs around each rerouted net, and it was rerun that way
on this database. In this run each buffer and its new net had the same name,
and the reader of the final SPEF matched 334 of its lines to the buffer's pins
instead of the net's nodes. The nets are now named apart, but the run was not
repeated.

Tree held as shapes
-------------------

Run release-5 was the first sign-off of an ECO database. Its IHP ECO resized
two cells and routed three nets again, with the tree rule off, and the router
rewrote one more net, ``acc_skew[92]``. Sign-off's routing and DRC checks
then failed on one place, the only failures of that run::

   fail rules/Metal_Spacing/Metal5: 2 in .../routing/violations.txt: acc_skew[92] and
        clknet_3_2_0_clk_regs at 420.430 969.200 um, acc_skew[92] and clknet_3_2_0_clk_regs at 420.452 969.200 um
   fail rule/M5.b: 1 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 um.' at (420.45, 969.20) in tisc
   fail rule/M5.e: 1 of '5.17. M5.e Min. space of Metal5 lines if, at least one line is wider than 0.195 um and the parallel run is more than 1.0 um is 0.24 um' at (420.45, 969.20) in tisc

``clknet_3_2_0_clk_regs`` is a tree net, 0.40 um wide on Metal5. With the
rule off, the router saw it at 0.20 um and kept the new wire 0.21 um from
that edge, so 0.11 um from the drawn one. The stage's own check missed it for
two reasons: it ran only around the three rerouted nets, and the router's
check reads the tree at the default width too. Two other forms were tried on
the same database before the fix:

- A rule of the default width and double spacing on the tree while routing,
  so that seen from the centre line the spacing covers the wider drawing.
  The router's first pass found 559 markers against the tree's existing
  neighbours, which the first routing had drawn closer than that rule, and it
  began to rewrite them. We stopped it.
- The tree as special nets with fixed shapes, as now, but with the saved pin
  access kept. The router reached 0 markers in five minutes and then crashed
  writing the access points back::

     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin

The resized cells have no pin access in the database, while every other cell
keeps the first routing's. The stage now clears the whole catalog, so the
router computes every cell's access afresh (99 cell patterns on IHP, under a
minute), and it clears the tree nets' guides, which the router reads even for
special nets (DRT-0218 on 32 of them otherwise). On the release-5 database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree rule off (release-5)
     - Tree held as shapes
   * - Router markers by pass
     - 0
     - 40, 29, 29, 2, 2, 0
   * - Nets routed again, other nets rewritten
     - 3, 1
     - 3, 15 (``acc_skew[92]`` among them)
   * - Check markers around new and rewritten nets
     - 0 (around the 3 only, tree at default width)
     - 0 (around all 18, tree as drawn)
   * - Setup slow, hold fast after the ECO
     - +0.030 ns, +0.014 ns
     - +0.031 ns, +0.014 ns

Run release-6 took this form on both kits. IHP then passed sign-off. On
ASAP7 the router rewrote seven nets, and sign-off's routing check found two
corner spacing errors on M4 between two of them and tree nets, which neither
the router nor its check had flagged. The ASAP7 tree rule only doubles the
spacing, so the router reads those wires at their drawn width and needs no
shapes, and with the rule taken off (release-5) ASAP7's routing and DRC had
passed. The stage now holds a tree net as shapes only where its rule widens
the wires. Run release-7 is the result (see ``Make signoff runs``).

Release 1.3 built its own clock tree, whose leaf drivers are small cells
with the pins of the level above close by, and the held shapes then gave 12
violations that the router could not clear (run release-12). The stage now
draws the router's tapers at the default width, takes the rule off every tree
net while the router runs, and writes each held rectangle shorter by the half
width that the router adds to both ends of a special net's rectangle
(``clock_network.rst``, release-12).

Slew repair
-----------

Run release-5's ASAP7 layout failed sign-off's slew check on 55 pins of one
net in lane 5: ``place2560``, a BUFx10 that placement repair put on
``upd_spare[5]``, drives 100 loads spread over 35 um, and the far ones saw
0.373 ns at SS against 0.32 ns. The flow read 0.394 ns after the ECO. On the
routed database, with the flow's extraction, the far pins read:

.. list-table::
   :header-rows: 1

   * - Driver
     - Worst slew at the loads
     - Pins over 0.32 ns
   * - BUFx10 (as routed)
     - 393.7 ps
     - 56
   * - BUFx12f
     - 389.5 ps
     - 56
   * - BUFx16f
     - 384.7 ps
     - 55
   * - BUFx24
     - 382.3 ps
     - 53

The wire sets the slew, so sizing is no cure. In run release-6 the stage put
a BUFx3 at the centroid of the 55 loads over the limit, and after routing
and extraction no pin was over the limit at either corner.

Open points
-----------

- The router's check does not see every rule against a tree held as shapes:
  on ASAP7 it missed two corner spacing errors. On IHP the tree is checked
  only that way, and only sign-off's DRC covers the rest.
- Placement repair left a 100-load net that the ECO had to split. The cause,
  at placement, is not fixed.
- The ASAP7 hold case has not been repeated with the renamed nets.
