Top re-implementation (releases 1.2 to 1.5)
===========================================

The top is implemented again from synthesis on the updated kit, as the design
plan's section on the top re-implementation describes: the patched RTL
synthesized with the update's dont-use list, the kit update's die, lanes,
pins and grid rebuilt by the frozen floorplan commands, placement without
setup buffering, register trees built by region, setup repair on failing
endpoints after the tree and after global routing, and one hold repair on the
routed top with the update's extraction. ``make r2-gds`` runs every stage and
``make check-r2-skew`` checks the routed tree before the hold stage.
Release 1.3 ran the same stages on the RTL with the result egress's reset
patch. Release 1.4 places release 1.2's RTL with release 1.2's flow again and
brings the mend in by a functional ECO stage after the hold stage (``make
r2-egress``). Release 1.5 adds the flush handshake's mend by a second
functional ECO stage after it (``make r2-flush``). Thirty-five runs were made,
and thirty-three reached a routed top.
Figures are the layout's own extraction under the update's rules, setup at
SS and hold at FF, unless a row says otherwise.

.. figure:: ../doc/images/lpm_top_r2.png
   :width: 60%

   The routed top of run r2-35 (commit 404cbcf), drawn by ``make pictures``:
   tap port registers and their delay cells at the west pins, channel
   registers and the even lanes' coefficient sets in the channels, and the
   rest of the top's logic in the east column beside the keep-out.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
   * - r2-1
     - before ccd47f3
     - first build; region delays chosen on estimates, heads and leaves sized
       on a trial route; the hold stage stopped on two slew violations that
       its buffers caused (537 ps at ``_34919_/A``), so no database
   * - r2-2
     - ccd47f3
     - heads kept within one region, limit repair after hold repair
   * - r2-3
     - before 2dbcc75
     - region delays resized among threshold voltages on the trial route,
       trunk sized by the leaves below it, setup repair one timed change at
       a time
   * - r2-4
     - 2dbcc75
     - routed branches levelled by threshold voltage at FF, setup repair
       with buffering again and the clock tree kept
   * - r2-5
     - before 415f6e7
     - last trunk level cut to 60 um, tap delay sized for 22 ps, levelling
       at FF and SS
   * - r2-6
     - before 415f6e7
     - levelling at FF only
   * - r2-7
     - 1ab2e39
     - each region levelled on its own (the west strip had been levelled
       with the channels)
   * - r2-8
     - 1ab2e39 with leaves cut to 30 um and heads to 60 um, in a second
       build folder
     - compact branches in the channels and the west strip
   * - r2-9
     - r2-8 with the tap delay sized in the hold stage and hold repair
       aimed at 12 ps
     - the hold stage's routing stopped with 5,150 violations around the
       1,996 tap delay cells that it put at the west pins, so no database
   * - r2-10
     - c6f64f1
     - r2-8 with tree nets named apart from their cells and hold repair
       aimed at 12 ps, the tap delay back in the clock-tree stage
   * - r2-11
     - c6f64f1 with leaves of BUFx4 and up and the tap delay sized for
       45 ps, in the second build folder
     - 1,576 tap delay cells and 2,693 of the hold stage
   * - r2-12
     - c6f64f1 with leaves of BUFx4 and up, an own buffer for each
       lane-driven output and the ``tap_ready`` delay before the pin alone,
       in the second build folder
     - the sign-off command's two layout faults of r2-10 addressed
   * - r2-13
     - r2-12 with the chains stitched again by head after the tree, in the
       second build folder
     - scan hops fall from 580 endpoints to 90
   * - r2-14
     - bd7609c
     - r2-13 with setup repaired once more on the extracted wires ahead of
       hold repair
   * - r2-15
     - bd7609c with leaves of BUFx6f and up in SLVT or LVT only, in the
       second build folder (not committed)
     - a trial against the clock slew at SS
   * - r2-16
     - 9526d88
     - r2-14 with the ``tap_ready`` delay on the port's side of a new net
   * - r2-17
     - before 39a2071
     - repeaters on the upper trunk levels, placed when the trunk is built;
       every tree cell chosen within 50 ps of slew at every corner; hold
       repair aimed at 14 ps
   * - r2-18
     - before 39a2071
     - the repeaters placed once the trunk buffers stand at legal places
   * - r2-19
     - 39a2071
     - r2-18 with the count of repeaters taken from a real quotient (an
       integer division had left most levels without them)
   * - r2-20
     - 39a2071 with the routed branches levelled at FF and SS (not
       committed)
     - a trial of levelling at both corners with the tree of r2-19
   * - r2-21
     - 667a6b1 with the tap delay and hold repair in buffers of the SRAM
       threshold voltage, in a second build folder (not committed)
     - the slowest buffers that the update allows as delay cells
   * - r2-22
     - 667a6b1 with setup repair only where endpoints fail and its buffers
       that reach none of them taken out, in a second build folder
     - setup repair held to failing paths
   * - r2-23
     - r2-21 and r2-22, each with hold repair on the endpoints under its aim
       alone (second build folders)
     - hold repair held to the endpoints that need it
   * - r2-24
     - 61a3152
     - r2-22 with hold repair on the endpoints under its aim alone
   * - r2-25
     - 61a3152 with repeaters of ``BUFx6f`` in place of ``BUFx12f`` (not
       committed)
     - a trial against the clock network's power
   * - r2-26
     - 61a3152 with leaves of up to 24 registers within 40 um (not
       committed)
     - a trial against the clock network's power
   * - r2-27
     - 61a3152 with trunk cells up to ``BUFx12f`` (not committed)
     - a trial against the clock network's power
   * - r2-28
     - 89d8039
     - r2-24 with hold repair aimed at 17 ps
   * - r2-29
     - 93aa8a8
     - r2-28 with the west strip's branches levelled at FF and SS
   * - r2-30
     - 0837dc2
     - r2-29's flow on the RTL with the result egress's reset patch
       (release 1.3)
   * - r2-31
     - 9d5f03e
     - the hold stage's setup repair keeps 10 ps in hand
   * - r2-32
     - e498550
     - the tree stage removes the old end of each chain back to its port
   * - r2-33
     - 646f07a's flow on release 1.2's RTL, in the working tree (not
       committed)
     - whether release 1.3's flow gives r2-29's layout back
   * - r2-34
     - 10a602d
     - release 1.2's RTL and flow (r2-29), then the result egress's mend as a
       functional ECO after the hold stage
   * - r2-35
     - 404cbcf
     - r2-34, then the flush handshake's mend as a second functional ECO

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Placed cells
     - Tap delay cells
     - Hold stage's new cells (endpoints under its margin)
     - Worst nominal skew, west, channels, east (ps)
   * - ``lpm_top_eco1``
     - +46.7 (sign-off)
     - +9.9 (sign-off)
     - 54,185
     - none
     - about 17,000
     - not levelled (18.7, 27.1, 16.9 on its routed tree)
   * - r2-1
     - -103.9
     - +9.9
     - not written
     - 1,996
     - 4,633 (940)
     - not measured
   * - r2-2
     - -68.6
     - +3.6
     - 42,362
     - 2,276
     - 2,684 (595)
     - 6.9, 31.2, 28.1
   * - r2-3
     - -203.9
     - +6.7
     - not counted
     - 1,160
     - 3,663 (897)
     - 8.3, 49.7, 28.9
   * - r2-4
     - +24.8
     - +10.1
     - 34,077
     - 1,158
     - 2,799 (583)
     - 5.2, 21.6, 10.7
   * - r2-5
     - +24.1
     - +6.3
     - 34,143
     - 1,513
     - 2,167 (303)
     - 14.8, 17.3, 11.5
   * - r2-6
     - +25.7
     - +9.5
     - 34,191
     - 1,513
     - 2,215 (350)
     - 14.8, 17.3, 8.6
   * - r2-7
     - +25.7
     - +8.8
     - 34,283
     - 1,513
     - 2,307 (413)
     - 4.4, 17.3, 8.6
   * - r2-8
     - +28.0
     - +7.7
     - 34,203
     - 868
     - 3,103 (638)
     - 0.4, 13.3, 5.1
   * - r2-9
     - not written
     - not written
     - not written
     - 1,996
     - 5,428 (784)
     - 1.2, 14.1, 5.0
   * - r2-10
     - +30.3
     - +11.5
     - 34,538
     - 868
     - 3,438 (735)
     - 0.4, 13.3, 5.1
   * - r2-11
     - +22.6
     - +12.2
     - 34,643
     - 1,576
     - 2,693 (462)
     - 0.7, 13.8, 4.6
   * - r2-12
     - +27.4
     - +11.9
     - 34,688
     - 1,360
     - 3,140 (665)
     - 1.2, 15.6, 4.8
   * - r2-13
     - -14.3
     - +10.9
     - 34,382
     - 1,223
     - 2,457 (513)
     - 2.0, 14.9, 4.7
   * - r2-14
     - +7.0
     - +11.1
     - 34,382
     - 1,223
     - 2,457 (513)
     - 2.0, 14.9, 4.7
   * - r2-15
     - +19.0
     - +11.4
     - 34,125
     - 1,398
     - 2,058 (390)
     - 4.2, 17.5, 8.8
   * - r2-16
     - +7.0
     - +11.1
     - 34,382
     - 1,223
     - 2,457 (513)
     - 2.0, 14.9, 4.7
   * - r2-17
     - +33.3
     - +16.0
     - not counted
     - not kept
     - 3,705 (not kept)
     - 0.9, 10.4, 14.6
   * - r2-18
     - +23.8
     - +11.1
     - not counted
     - not kept
     - not kept
     - not measured
   * - r2-19
     - +13.0
     - +14.2
     - 35,489
     - 1,318
     - 3,347 (655)
     - 1.5, 15.2, 8.4
   * - r2-20
     - +13.4
     - +14.1
     - 35,254
     - 1,318
     - 3,112 (647)
     - 4.3, 15.2, 11.5
   * - r2-21, first hold stage
     - not kept
     - not kept
     - not kept
     - 1,183
     - 2,259 of them banned ``HB*xp67`` cells (362)
     - not measured
   * - r2-21, ``BUFx2`` and ``BUFx4`` of SRAM threshold voltage
     - +45.5
     - +14.5
     - 33,585
     - 1,183
     - 2,392 (362)
     - not measured
   * - r2-21, ``BUFx4`` of SRAM threshold voltage alone
     - +44.8
     - +13.7
     - 33,320
     - 1,183
     - 2,127 (362)
     - not measured
   * - r2-22
     - +26.7
     - +13.3
     - 35,369
     - 1,318
     - 3,251 (616)
     - not measured
   * - r2-23 on r2-21
     - +47.4
     - +14.0
     - not counted
     - 1,183
     - 365 (362)
     - not measured
   * - r2-24
     - +26.7
     - +13.6
     - 32,987
     - 1,318
     - 869 (616)
     - 0.8, 15.5, 9.5
   * - r2-25
     - +25.5
     - +13.5
     - 33,079
     - 1,672
     - 569 (473)
     - 0.5, 13.6, 9.6
   * - r2-26
     - +42.6
     - +14.1
     - 33,193
     - 1,423
     - 1,090 (698)
     - 2.2, 20.0, 4.9
   * - r2-27
     - +25.9
     - +13.7
     - 32,925
     - 1,410
     - 719 (550)
     - 1.1, 16.0, 9.6
   * - r2-28
     - +26.7
     - +16.9
     - 33,271
     - 1,318
     - 1,153 (838)
     - 0.8, 15.5, 9.5
   * - r2-29
     - +26.7
     - +16.3
     - 33,243
     - 1,318
     - 1,125 (842)
     - 2.9, 15.5, 9.5
   * - r2-30
     - -0.2
     - +15.8
     - not counted
     - 1,556
     - 784 (685)
     - 6.0, 21.9, 5.4
   * - r2-31
     - +10.4
     - +16.7
     - 32,854
     - 1,556
     - 784 (685)
     - 6.0, 21.9, 5.4
   * - r2-32
     - +23.9
     - +16.3
     - 32,629
     - 1,562
     - 807 (712)
     - 18.9, 16.5, 5.8
   * - r2-33
     - +52.2
     - +15.5
     - not counted
     - 1,321
     - 878 (778)
     - not measured
   * - r2-34
     - +26.7
     - +16.3
     - 33,244
     - 1,318
     - 1,125 (842), and 1 in the ECO stage
     - 2.9, 15.5, 9.5
   * - r2-35
     - +26.6
     - +16.6
     - 33,117
     - 1,318
     - 1,125 (842), and 1 in the first ECO stage
     - 2.9, 15.5, 9.5 (the tree before the hold stage is r2-34's)

The placed cells of r2-16 by kind: 23,326 synthesized cells and gate clones,
5,716 ``load_slew``, 128 ``max_length``, 44 ``max_cap`` and 24 ``wire``
buffers of design and setup repair, 650 cells that setup repair rebuilt
(``remap``), 2,428 hold buffers, 1,223 tap delay cells and 3 before
``tap_ready``, 591 leaf buffers, 88 free branch heads, 70 trunk buffers, 12
repeaters, 18 region and lane delay cells, 2 roots, 38 port buffers, 16 lane
tree cells and 5 chain buffers. The placed cells of r2-19 by kind: 23,345
synthesized cells and gate clones, 5,735 ``load_slew``, 128 ``max_length``,
44 ``max_cap`` and 22 ``wire`` buffers, 649 ``remap`` cells, 3,331 hold
buffers, 1,318 tap delay cells and 2 before ``tap_ready``, 591 leaf buffers,
88 free branch heads, 70 trunk buffers, 85 repeaters (73 of them on the upper
trunk levels), 20 region and lane delay cells, 3 roots, 38 port buffers, 15
lane tree cells and 5 chain buffers, 35,489 in all. The placed cells of r2-29
by kind, from the names that each step gives its cells: 23,366 synthesized
cells with the gate clones and the other cells that keep synthesis names,
5,724 ``load_slew``, 130 ``max_length``, 44 ``max_cap`` and 20 ``wire``
buffers, 649 ``remap`` cells, 1,096 hold buffers, 1,318 tap delay cells and 2
before ``tap_ready``, 591 leaf buffers, 88 free branch heads, 70 trunk
buffers, 85 repeaters, 20 region and lane delay cells, 2 roots and 38 port
buffers, 33,243 in all. ``clk_mgmt`` is within 1.7 ps between branches in
every run from r2-2 on.

Hold cells by class
-------------------

``make record-hold-buffers-r2`` sorts the hold cells of release 1.4's top
into the classes of the hold-buffer record, at FF in func, from the final
database of run r2-34 and its ECO stage's wires (tables in
``build/holdbuf/r2/tables.rst``). Before is the frozen top as that record
gives it (its cells include the delay cells that the kit update later
replaced, and no record sorted ``lpm_top_eco1``'s 4,368 further hold
buffers); after is r2-34, whose cells include the tap inputs' designed delay.
Latency and skew are medians. Shift adds no endpoint.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Shared latency (ps)
     - Skew after CRPR (ps)
     - Skew without OCV (ps)
     - Inserted delay (ps)
     - Cells
   * - committed set into staging set
     - 1,295 to 26
     - 115.6 to 115.1
     - 27.2 to 25.9
     - 10.5 to 12.6
     - 40.7 to 14.5
     - 2,318 to 29
   * - scan hops
     - 2,313 to 65
     - 115.6 to 208.9
     - 23.1 to 9.4
     - 8.3 to 4.6
     - 36.2 to 16.4
     - 3,697 to 71
   * - staging set into committed set
     - 1,140 to 99
     - 115.6 to 115.1
     - 21.9 to 28.6
     - 5.6 to 15.2
     - 16.0 to 14.6
     - 1,420 to 102
   * - committed set into the sequencer's tables
     - 254 to 2
     - 115.6 to 31.4
     - 26.7 to 32.5
     - 11.4 to 10.8
     - 37.4 to 18.0
     - 438 to 0
   * - tap ports into the distributor
     - 429 to 416
     - 86.0 to 31.4
     - 27.3 to 39.5
     - 0.8 to 15.0
     - 87.0 to 66.3
     - 1,739 to 1,933 (1,318 of them the designed delay)
   * - lane outputs into top registers
     - 315 to 149
     - 6.8 to 4.1
     - 24.5 to 28.8
     - 4.2 to 10.5
     - 88.4 to 12.0
     - 1,298 to 163
   * - top registers into lane inputs
     - 87 to 0
     - 6.8 to none
     - 26.4 to none
     - 6.3 to none
     - 25.3 to none
     - 0 to 0
   * - management ports
     - 27 to 66
     - 25.6 to 105.6
     - 11.9 to 19.8
     - 4.5 to 5.4
     - 24.7 to 12.4
     - 34 to 37
   * - other top paths
     - 32 to 72 (69 inside ``u_dist``)
     - 154.3 to 31.4
     - 16.0 to 28.8
     - 4.0 to 7.4
     - 15.6 to 14.5
     - 35 to 77 (2 of them before ``tap_ready``)
   * - cells shared by classes
     - none
     - none
     - none
     - none
     - none
     - 1,707 to 4

The 2,416 hold cells, the designed delay included, are 2,199 ``BUFx2`` and
217 ``BUFx4`` (182.5 um2, 3.7% of the top's cell area). The commit and refill
classes fall from 2,435 endpoints to 125 and their cells from 3,738 to 131,
and the scan hops from 2,313 to 65. The endpoints here are those that hold a
hold cell on their path: r2-19, whose hold repair also kept slack in hand at
endpoints that met its aim, held 4,651 hold cells on the same tree, 709 of
them on the commit and refill paths and 1,038 on the lane outputs. The tap
class is the largest: with no common clock path, each of its 416 endpoints
would miss hold without its cells, and its inserted delay (66.3 ps median)
is what the reference register's early arrival against the port register's
late one asks for. The commit and refill pairs keep 12.6 and 15.2 ps of
nominal skew at the median, since the committed set's clones in the channels
stand up to 15.5 ps apart (``make check-r2-skew``).
Run r2-32 of release 1.3 held 2,341 hold cells, 1,562 of them the designed
delay, and run r2-29 of release 1.2 the same 2,416 as r2-34.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Result
   * - signoff-r2-1
     - r2-7
     - stopped by hand; the netlist gave 621 clock-tree nets the names of
       their driving cells, which the sign-off's netlist reader rejects, so
       equivalence, the RTL and structure checks, power and IR ended in
       errors and the timing read those nets without wires (hold -60 ps at
       SS into the lanes)
   * - signoff-r2-2
     - r2-10, with the release bars
     - SIGNOFF FAIL: 28 checks passed (bench, coverage, equivalence, RTL,
       crossings, frozen, slack at every corner and mode with setup +43.0 ps
       at SS and hold +11.0 ps at FF, power, IR, DRC, LVS, routing, mutants,
       gatesim); clocks failed on the slew at TT (63.3 ps at
       ``u_dist.port_symbol[61]``'s clock pin against 60, 46 of 7,697
       pins), electrical on ``scan_out[3]``, which a lane drove with no
       buffer, and record for want of a row in ``runs/signoff.csv``
   * - signoff-r2-3
     - r2-14, with ``--record``
     - stopped by hand after its structure, equivalence and RTL checks
       failed: the delay before ``tap_ready`` left the port's own net on the
       register's side, where a netlist joins it to the port, so the
       register and the delay chain both drove ``tap_ready`` (a loop
       through ``ready_delay0`` and ``ready_delay1``, and 13 registers of
       ``u_dist`` whose next state differs); electrical and slack passed
   * - signoff-r2-4
     - r2-16, with ``--record``
     - SIGNOFF PASS, 30 checks passed (antenna, rebuilt and faults not
       applicable; record written to ``runs/signoff.csv``): setup +21.8 ps
       at SS (``u_span_fit.step[2]`` into ``u_span_fit.triple[36]``), hold
       +8.3 ps at FF (``u_dist.port_symbol[59]`` into
       ``u_dist.ing_symbol[59]``), clock slew 45.5 ps at TT, port register
       skew 27.7 ps, IR 1.86%, block power 277.8 mW of which the top's own
       9.7 mW and its clock network 4.8 mW, mutants 26 of 30 and 19 of 20 in
       control logic, DRC 0; the release bars were not run
   * - release-bars-r2
     - r2-16, with the release bars (``--release``)
     - SIGNOFF PASS, 31 checks passed (antenna, rebuilt and faults not
       applicable), the record check comparing 16 figures with
       signoff-r2-4's rows; the same figures
   * - signoff-r2-5
     - r2-19, with ``--record``
     - SIGNOFF PASS, 30 checks passed (antenna, rebuilt and faults not
       applicable; record written to ``runs/signoff.csv``): setup +28.3 ps
       at SS (``u_span_fit.end_span[3]`` into ``u_span_fit.acc[6]``), hold
       +13.2 ps at FF (a scan hop, ``u_dist.ing_field[91]`` into
       ``u_dist.port_field[94]``), clock slew 35.2 ps at TT, port register
       skew 20.6 ps at SS, IR 1.87%, block power 278.3 mW of which the
       top's own 10.2 mW and its clock network 5.2 mW, mutants 26 of 30 and
       19 of 20 in control logic, DRC 0, in 51 minutes
   * - signoff-r2-6
     - r2-24, with ``--record``
     - stopped by hand once its timing had been read: setup +40.5 ps at SS
       (``u_span_fit.end_span[3]`` into ``u_span_fit.acc[30]``), hold +7.8 ps
       at FF (``u_dist.port_field[273]`` into ``u_dist.ing_field[273]``),
       under ``lpm_top_eco1``'s +9.9 ps, and +30.8 ps at SS; the top's own
       power 10.2 mW
   * - signoff-r2-7
     - r2-29, with ``--record``
     - SIGNOFF PASS, 30 checks passed (antenna, rebuilt and faults not
       applicable; record written to ``runs/signoff.csv``): setup +40.5 ps
       at SS (``u_span_fit.end_span[3]`` into ``u_span_fit.acc[30]``), hold
       +10.7 ps at FF (``u_dist.port_field[240]`` into
       ``u_dist.ing_field[240]``) and +30.9 ps at SS, clock slew 36.6 ps at
       TT, port register skew 13.3 ps at SS, IR 1.87%, block power 278.3 mW
       of which the top's own 10.2 mW and its clock network 5.2 mW, 4,958 um2
       of cells, mutants 26 of 30 and 19 of 20 in control logic, DRC 0, in
       48 minutes
   * - release-4
     - r2-29, in ``make signoff`` from a fresh clone of ca6d58b
     - SIGNOFF PASS with the release bars, 31 checks passed, the record
       check comparing 16 figures with signoff-r2-7's rows
   * - timing-r2-30
     - r2-30, the timing group alone
     - setup -3.4 ps at SS on one endpoint, ``u_rst_core.u_sync.hold_stage[1]``
       into ``u_lane6/rst_sync_n``, the core reset's path from the east
       column into lane 6, which the hold stage's setup repair had left at
       +1.2 ps and the layout's own extraction read at -0.2 ps; hold +10.0 ps
       at FF
   * - signoff-r2-8
     - r2-31, with ``--record``
     - SIGNOFF FAIL on structure alone: two buffers of design repair
       (``max_length48675`` and ``max_length48676``) that had stood between
       chain 16's end buffer and ``scan_out[16]`` stayed behind with no
       driver when the tree stage stitched the chains again; 29 checks
       passed, setup +8.5 ps at SS on the same reset path, hold +10.0 ps at
       FF, port register skew 22.2 ps at SS, the top's own power 10.6 mW,
       32,854 placed cells
   * - signoff-r2-9
     - r2-32, with ``--record``
     - SIGNOFF PASS, 30 checks passed (antenna, rebuilt and faults not
       applicable; record written to ``runs/signoff.csv``): setup +42.9 ps
       at SS (``u_amp_fit.weighted_lane[0]`` into
       ``u_amp_fit.tilt_sum[21]``), hold +10.0 ps at FF
       (``u_dist.port_symbol[54]`` into ``u_dist.ing_symbol[54]``) and
       +29.6 ps at SS, clock slew 31.8 ps at TT, port register skew 20.2 ps
       at SS, IR 1.87%, block power 278.7 mW of which the top's own 10.6 mW
       and its clock network 5.7 mW, 32,629 placed cells and 4,912 um2 of
       cells, mutants 26 of 30 and 19 of 20 in control logic, DRC 0, in 23
       minutes
   * - release-5
     - r2-32, in ``make signoff`` from a fresh clone of 646f07a
     - SIGNOFF PASS with the release bars, 31 checks passed, the record
       check comparing 16 figures with signoff-r2-9's rows
   * - signoff-r2-10
     - r2-34, with ``--record``
     - SIGNOFF PASS, 30 checks passed (antenna, rebuilt and faults not
       applicable; record written to ``runs/signoff.csv``): equivalence with
       the mended RTL's synthesized netlist, setup +40.5 ps at SS
       (``u_span_fit.end_span[3]`` into ``u_span_fit.acc[30]``), hold
       +10.7 ps at FF (``u_dist.port_field[240]`` into
       ``u_dist.ing_field[240]``) and +30.9 ps at SS, clock slew 36.6 ps at
       TT, port register skew 13.3 ps at SS, IR 1.87%, block power 278.3 mW
       of which the top's own 10.2 mW and its clock network 5.2 mW, 33,244
       placed cells and 4,958 um2 of cells, mutants 26 of 30 and 19 of 20 in
       control logic, DRC 0, in 22 minutes
   * - release-6
     - r2-34, in ``make signoff`` from a fresh clone of 5e543ad
     - SIGNOFF PASS with the release bars, 31 checks passed, the record
       check comparing 16 figures with signoff-r2-10's rows
   * - signoff-r2-11
     - r2-35, with ``--record``
     - SIGNOFF PASS, 30 checks passed (antenna, rebuilt and faults not
       applicable; record written to ``runs/signoff.csv``): equivalence with
       the synthesized netlist of the RTL with both mends, the phases listed
       among the synchronized crossings, setup +40.5 ps at SS (+40.47 against
       r2-34's +40.49, ``u_span_fit.end_span[3]`` into
       ``u_span_fit.acc[30]``), hold +11.2 ps at FF (``u_dist.port_field[240]``
       into ``u_dist.ing_field[240]``) and +30.7 ps at SS, clock slew 36.6 ps
       at TT, port register skew 13.6 ps at SS, IR 1.87%, block power
       278.3 mW of which the top's own 10.2 mW (10.24 against 10.22) and its
       clock network 5.2 mW, 33,117 placed cells and 4,954 um2 of cells,
       mutants 26 of 30 and 18 of 20 in control logic, DRC 0, in 27 minutes



What each run showed
--------------------

Region delays of cells against the east column's trunk, which is mostly wire
behind repeaters, matched at FF on estimates but left the west strip 20 to
30 ps late at FF and 50 to 70 ps late at SS on the trial route (r2-1 and
r2-2: a setup path of r2-1 launched at 519 ps and captured at 382 ps at SS).
That cost setup on every path out of the west strip and channels, and made
every tap input need 4 to 9 delay cells. Resizing the region delays among
threshold voltages on the trial route, for the smaller gap at both corners,
brought the west strip to within 5 ps of the east column at both (r2-3 on).

Setup repair on global routes in r2-2 split 8,330 nets by their drivers' slew
for 269 failing endpoints, the pattern that the hold-buffer record found in
the kit update's ECO. Restricting it to one timed change at a time (r2-3) left
1,461 endpoints failing and design repair then added 2,435 buffers after
detailed routing. From r2-4 on, setup repair buffers again, after the tree on
placement estimates and after global routing, with the clock tree kept as
built, and the regions are level, so it adds 600 to 1,600 cells after the tree
and under 30 on global routes.

Sizing heads and leaves on the trial route moves a branch by about 10 ps at
most, and the final route reads the branches differently from the trial
route. Levelling every branch on the routed wires by threshold voltage alone
(trunk, head and leaves), which changes no footprint and no wire, brought the
east column from 28 to 9 to 11 ps worst and under 1 ps median (r2-4). Judging
it at SS as well (r2-5) traded FF skew for SS skew, so r2-6 and r2-7 level at
FF alone. r2-5 and r2-6 took the west strip's heads as channel heads by their
place, which r2-7 mends by taking each head's region from its trunk.

The tap inputs read 10 ps worse on the routed wires than on the placement's
estimate (r2-4: median hold slack 2.0 ps against the 12 ps that the sizing
aimed for), so hold repair padded 307 of them again. From r2-5 the delay is
sized for 22 ps, and 67 tap inputs still fell under the hold stage's margin
in r2-5.

Up to r2-7 the free branches of the horizontal channels, whose leaves ran
along the channels, were late and spread up to 33 ps within one branch, and a
leaf net in the east column reached 105 ps of slew at SS. Cutting leaves to
30 um and heads to 60 um (r2-8 on) levelled the west strip to 0.4 ps and the
channels' free branches with the rest, at the cost of 88 heads and 591 leaves
against 49 and 488. The branch skew check still fails in the channels (13.3 ps
between two clones of the committed set's gate) and, by 0.1 ps, in the east
column (5.1 ps). The check's report gives every branch.

Sizing the tap delay on the extracted wires in the hold stage (r2-9) showed
what the tap inputs need: 4 or 5 cells each (53 to 66 ps at FF), because the
port delays count from the register nearest the mean, whose early arrival
stands against the port register's late one with no common path. Put in the
hold stage, 1,996 such cells crowded the west pins and the router could not
close, so the delay stays in the clock-tree stage, sized on estimates, and
hold repair tops it up.

Sizing the tap delay for 45 ps in the clock-tree stage (r2-11) moved cells
from hold repair to the designed delay without cutting their sum (4,269
against 4,306). Stitching the chains again head by head once the tree stands
(r2-13) cut the scan hops that need hold cells from 580 endpoints to 90 and
the hold cells from 4,306 to 3,680. r2-13 missed setup at SS by 14.3 ps on
two paths inside ``u_span_fit``, which setup repair on the extracted wires
ahead of hold repair (r2-14) mended by sizing alone. Leaves of BUFx6f and up
in SLVT or LVT (r2-15) cut the cells to 34,125 but left the east column at
8.8 ps and setup at +19.0 ps, so they were not committed. r2-16 differs from
r2-14 only in the ``tap_ready`` delay's nets.

The clock slew check read only the clock pins of registers, gates and lanes
up to r2-16. Read at every pin of the trees, r2-16 reaches 155.0 ps at SS,
148.1 ps at TT and 146.6 ps at FF at the input of a channel trunk buffer, and
83 input pins are over 60 ps at SS: eight upper trunk nets of 147 to 344 um,
each a star from one buffer to five or six trunk buffers, a clone of the
committed set's gate (``ICGx2``) driving six ``BUFx10`` leaves, and the R-Vt
leaves that levelling at FF chose for two port register branches:

.. code-block:: text

   155.0 net clock_trunk_clk_core_channel_2_0_clock driver BUFx24_ASAP7_75t_L sinks 6 hpwl 344.4
   134.0 net clock_trunk_clk_core_channel_1_2_clock driver BUFx8_ASAP7_75t_L sinks 5 hpwl 190.2
   100.8 net clock_trunk_clk_core_west_1_0_clock driver BUFx8_ASAP7_75t_L sinks 4 hpwl 240.9
    95.7 net u_cfg_dec.u_cg_commit.u_cell_clone20_clock driver ICGx2_ASAP7_75t_L sinks 6 hpwl 46.9
    67.8 net clock_leaf_clk_core_342_clock driver BUFx4_ASAP7_75t_R sinks 16 hpwl 34.1

The upper trunk levels now get repeaters, the same count for every sink of a
level, and every trunk, head and leaf cell is chosen within 50 ps of slew at
every corner before its delay is matched. r2-17 placed the repeaters as the
trunk was built and r2-18 once the trunk buffers were legal, but both counted
them by an integer division, which left the west strip, the east column and
most channel levels without any (71.5 and 103.9 ps at SS). r2-19 counts them
right (73 repeaters) and reads at most 51.0 ps at SS at every pin of the trees,
with every port register within 28.5 ps of the mean at SS. Its branches are
less level at FF in the east column (8.4 ps against 4.7), because the slew
limit takes the R-Vt choices away from the heavier leaves, and the channels
stay at 15.2 ps. Levelling at FF and SS on r2-19's tree (r2-20) cut the hold
stage's cells by 235 and left setup at SS where it was (+13.4 against
+13.0 ps), but widened the east column to 11.5 ps and the west strip to
4.3 ps, so it was not committed.


The plan asks setup repair to act on failing endpoints only, yet r2-19's
trace (``make record-setup-buffers-r2``) found 29 of its buffers off every
failing path. The repair itself pads hold and mends slew on nets that it
passes: after the tree it added 15 hold and 5 ``load_slew`` buffers, 10 of
which reach no failing endpoint, and on global routes, where no endpoint
failed, the call still ran and added 19 hold buffers. From r2-22 on a stage
where no endpoint fails runs no setup repair, and each buffer of a repair
that reaches none of the endpoints failing before it is taken out again and
listed (``setup_removed.rpt`` of the stage). In r2-24 that took out 5
``load_slew`` and 5 hold buffers after the tree, with setup on estimates at
+29.8 ps after the repair as before, and the setup repairs' 659 remaining
cells are 568 on failing paths and 91 rebuilt gates and inverters.

Hold repair added 3,331 buffers to r2-19 for 655 endpoints under its aim,
about five an endpoint, though most of those endpoints were short by under
14 ps. Tracing r2-21's buffers to their endpoints showed why: 798 of them
stood before the 512 readout registers of the lanes' profile words, of which
only 91 were under the aim. The repair also keeps slack in hand at endpoints
that meet its aim. Limited to the endpoints under the aim (r2-23 on), it adds
869 cells for 616 endpoints on r2-22's wires, against 3,251, and hold at FF
stays at +13.6 ps on the layout's own extraction. The sign-off of that layout
(signoff-r2-6, stopped once its timing had been read) then gave +7.8 ps at
FF from ``u_dist.port_field[273]`` into ``u_dist.ing_field[273]``, a path
that the layout's own extraction reads at +13.7 ps: the padding of r2-19 had
hidden that gap, which is 6 ps here against the 3 ps that the aim of 14 ps
allowed for. r2-28 aims at 17 ps and adds 1,153 cells for 838 endpoints,
with hold at FF at +16.9 ps on its own extraction. Its routing then moved
the tap port registers' clock by a few tenths of a ps, and the project's
clock check found ``u_dist.port_field[210]`` clocked +30.0 ps from the mean
of the top's registers at SS, over the 30 ps limit: the west strip had been
levelled at FF alone, so its branches spread from 419.2 to 430.2 ps at SS,
and the strip as a whole stands about 20 ps after the mean there. r2-29
levels the west strip at both corners, which brings its branches to 420.8 to
424.4 ps at SS and 247.3 to 250.2 ps at FF, and its port registers to within
22.3 ps of the mean at SS. Its top holds 2,416 hold cells and places 33,243
cells.

Buffers of the SRAM threshold voltage are the slowest that the update
allows: ``BUFx4_ASAP7_75t_SRAM`` adds 20.4 ps at FF behind a tap input,
against 13.4 ps for ``BUFx2_ASAP7_75t_R``. As the tap delay and hold cells
(r2-21) they cut the designed delay from 1,318 cells to 1,183 only, because
most tap inputs still need three of either, and hold repair in them added
2,392 and 2,127 cells where r2-22's plain buffers took 3,251. With hold repair
held to the endpoints under its aim (r2-23) the hold stage added 365 cells.
That run also read +47.4 ps of setup at SS on its own extraction, against
+26.7 ps with plain buffers, but its setup repair after the tree had met the
slow tap chain on ``tap_valid`` (-255.0 ps on estimates) and took a different
course through the rest of the top, so the gain is not the cells' own. Every
step and check that reads the top would need the SRAM threshold voltage's
libraries, views and models, and the committed flow meets the hold-cell
target with plain buffers, so the trial went no further. The first hold stage
of r2-21 took the banned ``HB*xp67`` cells of that threshold voltage: a
settings file that the stage reads later gave the name of its cell list
another value, and ``unset_dont_use`` then released the banned delay cells.
That stage was not kept, and no check ran on it.

The top's own power at the workload is 10.2 mW in r2-29 (signoff-r2-7) as in
r2-19. The registers take 4.9 mW of it, as in ``lpm_top_eco1`` (4.89 mW),
and the clock network 5.2 mW against 3.5 mW, so the gap is the register
trees: branches of equal depth with region delays, repeaters on the upper
trunk levels and compact leaves switch more capacitance than the stock tree
of ``lpm_top_eco1``, whose branches stood up to 27 ps apart. Three trials on
r2-24's flow, each with one change and timed by the sign-off command's power
check alone (``--only power``), went after the tree's share. Repeaters of
``BUFx6f`` in place of ``BUFx12f`` (r2-25) gave the top 9.92 mW and its clock
network 4.95 mW, leaves of up to 24 registers within 40 um (r2-26: 471 leaves
against 591) 9.93 and 4.97 mW, and trunk cells up to ``BUFx12f`` (r2-27)
10.14 and 5.17 mW. None comes near 8.5 mW. r2-26 also brought the east column
to 4.9 ps of branch skew, but the channels to 20.0 ps, and r2-25 needed 354
more tap delay cells, since its tree's latency rose, so none was committed.

Release 1.3 synthesizes the RTL with the result egress's reset patch to
23,675 cells, 12 more than release 1.1's RTL, and r2-30 ran release 1.2's
flow on it unchanged. Its placement differs from r2-29's throughout, and the
core reset's path from the reset bridge in the east column into lane 6
(``u_rst_core.u_sync.hold_stage[1]`` into ``u_lane6/rst_sync_n``), about
650 ps of buffered wire, failed by 22.4 ps on the extracted wires ahead of
the hold stage. The hold stage's setup repair met it at +1.2 ps by sizing,
the routing of the hold cells took 1.4 ps back, and the sign-off's timing
group read -3.4 ps (timing-r2-30):

::

  u_rst_core.u_sync.hold_stage[1]$_DFF_P_/QN to u_lane6/rst_sync_n
  setup/func/SS: -0.003382 ns (at least 0); 1 of 17214 endpoints miss

r2-31 has that repair take the endpoints under 10 ps and keep 10 ps in hand.
It resized ten cells, and the path ended at +10.4 ps on the layout's own
extraction and +8.5 ps at sign-off. Its sign-off (signoff-r2-8) failed on
structure alone:

::

  fail undriven: 1 undriven nets and pins not listed under [[allow]]
  what = "undriven": max_length48675.A

Design repair at placement had put two buffers between chain 16's end buffer
and ``scan_out[16]``. When the tree stage stitched the chains again it
destroyed the end buffer and disconnected the buffer that drove the port,
but kept it, since its input was still connected, and kept the buffer before
it. r2-29 had no buffer there. From r2-32 the stitch removes the old end buffer by
buffer back from the port. That changes the tree stage's netlist, so the
layout moved again: r2-32 meets every endpoint by more than 10 ps on the
extracted wires, so the hold stage repairs no setup, and its sign-off
(signoff-r2-9) passed with setup +42.9 ps at SS and hold +10.0 ps at FF. Its
west strip levels less well than r2-29's: one branch of 31 registers
(``clock_branch_clk_core_74``) stands 15 ps after the other seven at FF, and
levelling by threshold voltage took the strip from 27.7 to 19.0 ps only. The
port registers stay within 20.2 ps of the mean at SS at sign-off (26.3 ps by
the project's own check), and the tap inputs take 1,562 designed delay cells
against 1,318.

The mend of release 1.3 changes one gate, yet r2-32 lost ground on two of
release 1.2's listed misses: the west strip's worst branch pair rose from
2.9 to 18.9 ps and the top's own power from 10.2 to 10.6 mW. A new run from
synthesis rebuilds the tree and its levelling from a new placement, and
nothing holds the figures. Release 1.4 therefore keeps release 1.2's layout
and brings the mend in as a functional ECO on its routed database.

Run r2-33 asked first whether release 1.3's flow gives r2-29 back on
release 1.2's RTL. It does not: its hold stage read +52.2 ps of setup and
+15.5 ps of hold, with 1,321 tap delay cells and 878 hold cells against
r2-29's +26.7 ps, +16.3 ps, 1,318 and 1,125. Release 1.3's stitch removes
buffers that release 1.2's leaves with no load, so the netlist that the
placement and the tree see differs from the first stitch on. On r2-33's hold
stage 2 such buffers were left, against 127 on r2-29's. With release 1.2's
stitch the flow gives r2-29's figures again (r2-34: +26.7 ps, +16.3 ps,
1,318 tap delay cells, 1,125 hold cells for 842 endpoints, the branches
within 2.9, 15.5 and 9.5 ps at FF and ``clk_mgmt`` within 0.9 ps). The hold
stage's setup margin of 10 ps acts on no endpoint there, since the worst
setup ahead of it is +26.7 ps, and the stage gives the same DEF with it and
without it. Release 1.3's stitch is kept as ``flow/unused/r2_32.patch``.

In the netlist of release 1.2's RTL the egress's pop term is one NAND3 over
the free output register and the FIFO's flush block, the FIFO's empty flag,
and the abort register's QN, and the FIFO's read pointer, its empty flag and
the result word's load all read it. The ECO stage (``make r2-egress``)
drives that NAND's third input from a new ``NOR2xp33`` of abort pending and
the management side's internal reset, taken from the gate that already forms
that reset's active level for the egress. It adds that one cell beside the
NAND, moves none, and routes four nets again with no router violation:

::

  cells: 1 added, 0 removed, 0 resized, 0 moved; 4 nets routed again
  slow setup 26.7
  slow hold 19.8
  fast setup 316.9
  fast hold 16.3

The layout's own timing is unchanged to the tenth of a ps. The sign-off's
equivalence check proves the final netlist equal to the synthesized netlist
of the mended RTL (signoff-r2-10). Run against the hold stage's netlist, the
same check fails:

::

  FAIL  equiv        5 of 6 items passed, 47 s
          fail registers: 43 of 7697 registers' next states differ from the
          synthesised netlist: u_res_fifo.rd_bin[0], u_res_fifo.rd_bin[1], ...

The 43 are the FIFO's five read pointer bits, five Gray bits and empty flag
and the 32 bits of the result word, the registers that the mend changes and
no reset clears. Sign-off (signoff-r2-10) gives r2-29's figures: setup
+40.5 ps at SS, hold +10.7 ps at FF, the top's own power 10.2 mW with 5.2 mW
in its clock network, and 33,244 placed cells, one more than r2-29. Of the
record rows that it wrote to ``runs/signoff.csv``, only three differ from
signoff-r2-7's: the cell area by the NOR2's 0.06 um2, the wire length by
3 um, and the synthesized cells of the reference, which is now the mended
RTL's netlist (23,675 against 23,663). The
127 buffers without a load stay: 122 of design repair that fed the first
stitch's scan inputs, and the 5 that synthesis puts before the tied scan
outputs. The sign-off's structure check passes them.

Release 1.5 mends the flush handshake (``eco/flush_answer.patch``): each
request carries a phase and each acknowledge the phase of the request it
answers. Synthesis of the RTL with both mends gives 23,830 cells. Run r2-35
is r2-34 with a second ECO stage after the result egress's (``make
r2-flush``). In each of the four FIFO sides the stage adds the request's and
the acknowledge's phase registers and their next-state gates, the far phases'
two synchronizer stages each, and an XOR2 of the acknowledge's phase with the
request's. That compare widens the acked register's NOR2 to a NOR3, and the
pointer clear's OAI21 to an OAI31 in the three sides where synthesis built the
clear from the same two terms. The fourth side's clear reads the acked term.
The new registers take their neighbours' clock leaves and stand in the chains
six to a side ahead of each side's acked register. The stage also takes out
the buffers and inverters that drive nothing: the 127 that release 1.2's
second stitch left, and the 68 before them in the same chains. One, on
``u_dist.port_field[271]``'s QN, stays, since that net carries a hold path of
16.8 ps at FF and its load is part of the path's delay. A trial of the stage
that took it out too read +10.5 ps of hold at FF at sign-off, on that path. The stage reports:

::

  cells: 68 added, 195 removed, 7 resized, 0 moved; 237 nets routed again;
  of the removed, 195 buffers and inverters without a load; 1 such cells kept
  on nets under 20 ps of hold at FF
  slow setup 26.6
  slow hold 19.0
  fast setup 317.4
  fast hold 16.6

The 68 added are the 24 registers, 20 inverters (8 after the phase
registers, whose levels cross, 8 between synchronizer stages and 4 on the far
acknowledge's phase) and 24 gates of the phase logic (4 XOR2, 8 AOI22, 8 OR2
and 4 NOR2). The top
holds 33,117 placed cells, 127 fewer than r2-34. Sign-off (signoff-r2-11)
proves the final netlist equal to the synthesized netlist of the mended RTL.
Run against the egress stage's netlist, the same check fails:

::

  fail registers: 48 of 7697 registers' next states differ from the
  synthesised netlist: u_cfg_fifo.rd_bin[0], u_cfg_fifo.rd_bin[1], ...
  note: 24 registers of the synthesised netlist have no partner:
  u_cfg_fifo.u_rd_flush.ack_phase, u_cfg_fifo.u_rd_flush.phase, ...

The sign-off gives setup +40.47 ps at SS against r2-34's +40.49 ps, on the
same path, hold +11.17 ps at FF against +10.67 ps, and the top's own power 10.24 mW
against 10.22 mW, 5.25 mW of it in the clock network, where the new
registers add their clock pins. The branch skew check reads the routed tree
before the hold stage, which the ECO stages keep, so its figures are r2-34's.
The new registers' clock loads moved the port register skew at SS from 13.3
to 13.6 ps and hold at SS from +30.9 to +30.7 ps. The project's own checks of
the layout give flat timing of +16.3 and +10.9 ps, as on r2-34, the lane
registers 6.8 to 10.0 ps after the top's at SS, the port registers within
22.7 ps of their mean at SS (22.3 ps on r2-34), clock slew of at most 49.9 ps
at SS, and every chain shifting end to end, the core chains of 1,747, 1,747,
1,747 and 1,759 flops and the management chain of 713.

Open
----

Against the targets, on run r2-35 and its sign-off run signoff-r2-11 (release
1.5), with release 1.3's run r2-32 beside it. Release 1.4's run r2-34 had the
same figures except those that the paragraph above gives.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lpm_top_eco1`` (release-2)
     - ``lpm_top_r2``, r2-32
     - ``lpm_top_r2``, r2-35
     - Target
   * - top placed cells
     - 54,185
     - 32,629
     - 33,117
     - at most 34,000 (33,300 by the plan's budget), met
   * - hold cells at the top
     - about 17,000
     - 2,341 (1,562 of them the designed delay)
     - 2,416 (1,320 of them the designed delay)
     - at most 3,000, met
   * - setup-repair buffers on paths not failing when added
     - about 6,650
     - none: after the tree, on placement estimates with 1,398 endpoints
       failing, setup repair left 596 cells, every one reaching a failing
       endpoint, once its 862 buffers off those paths were taken out; on
       global routes no endpoint failed, and on the extracted wires none was
       under the hold stage's margin of 10 ps, so no repair ran
     - none: after the tree, on placement estimates with 1,846 endpoints
       failing, setup repair left 659 cells, of which 568 reach a failing
       endpoint and 91, rebuilt gates and inverters, none, once its 10
       buffers off those paths were taken out; on global routes and on the
       extracted wires no endpoint was under the margin and no repair ran
       (``make record-setup-buffers-r2``)
     - none, met
   * - nominal skew between branches of a region at FF
     - commit against staging 10.5 ps median
     - worst pair 18.9 ps west, 16.5 ps channels, 5.8 ps east, 0.9 ps on
       ``clk_mgmt``
     - worst pair 2.9 ps west, 15.5 ps channels, 9.5 ps east, 0.9 ps on
       ``clk_mgmt``
     - at most 5 ps, missed in the channels and the east column
   * - setup at SS, top
     - +46.7 ps
     - +42.9 ps
     - +40.5 ps (+40.47)
     - at least +46.7 ps, missed
   * - hold at FF, top
     - +9.9 ps
     - +10.0 ps
     - +11.2 ps
     - at least +9.9 ps, met
   * - flat timing, setup and hold
     - +16.3 and +9.1 ps
     - +16.3 and +10.9 ps
     - +16.3 and +10.9 ps
     - no worse, met
   * - the top's own power at the workload
     - 8.5 mW (3.5 mW clock network)
     - 10.6 mW (5.7 mW clock network)
     - 10.2 mW (10.24 mW, 5.2 mW clock network)
     - lower, missed
   * - top cell area
     - 6,744 um2
     - 4,912 um2
     - 4,954 um2
     - reported
   * - whole block placed cells
     - 273,057
     - 251,501
     - 251,989
     - reported, against about 207,000
