Top re-implementation (release 1.2)
===================================

The top is implemented again from synthesis on the updated kit, as the design
plan's section on the top re-implementation describes: the patched RTL
synthesized with the update's dont-use list, the kit update's die, lanes,
pins and grid rebuilt by the frozen floorplan commands, placement without
setup buffering, register trees built by region, setup repair on failing
endpoints after the tree and after global routing, and one hold repair on the
routed top with the update's extraction. ``make r2-gds`` runs every stage and
``make check-r2-skew`` checks the tree. Two runs reached a routed top. Neither
meets the targets, and no sign-off run was made on them.

Runs r2-1 and r2-2
------------------

Run r2-1 ran the stages of commit ccd47f3 without its two last changes (heads
kept within one region, and limit repair after hold repair). Its hold stage
stopped on two slew violations that the hold buffers caused (537 ps at
``_34919_/A`` against 320 ps), so it wrote no database. Run r2-2 is commit
ccd47f3 and reached GDS. Figures are the layout's own extraction under the
update's rules, at SS for setup and FF for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lpm_top_eco1`` (release-2)
     - r2-1
     - r2-2
     - Target
   * - synthesized cells
     - 22,580
     - 23,663
     - 23,663
     - reported
   * - placed cells
     - 54,185
     - not written
     - 42,362
     - at most 33,300 by the plan's budget (34,000 in the release target)
   * - tap delay cells
     - none (repaired as hold)
     - 1,996
     - 2,276
     - counted as hold cells
   * - hold repair cells
     - about 17,000
     - 4,633 on 940 endpoints
     - 2,681 on 595 endpoints, and 100 from setup repair's hold pass
     - at most 3,000 with the tap delays
   * - setup repair after the tree
     - not applicable
     - 1,564 cells for 1,691 failing endpoints
     - 33 cells for 1,688 failing endpoints
     - on failing endpoints only
   * - setup repair on global routes
     - not applicable
     - 14 cells for 2 failing endpoints
     - 8,478 cells for 269 failing endpoints
     - on failing endpoints only
   * - setup at SS, routed
     - +46.7 (sign-off)
     - -104.7, -103.9 after hold repair
     - -68.6
     - at least +46.7
   * - hold at FF, routed
     - +9.9 (sign-off)
     - +9.9 after hold repair
     - +3.6
     - at least +9.9
   * - lanes from the top's registers
     - within 30 ps
     - not measured
     - +2.2 ps at SS, +1.2 ps at FF
     - within 30 ps

The placed cells of r2-2 by kind: 23,696 synthesized (with the gate clones),
12,716 ``load_slew`` buffers (8,336 of setup repair and about 4,380 of design
repair), 188 ``max_length`` and 44 ``max_cap`` buffers, 2,781 hold buffers, 2,276 tap
delay cells, 488 leaf buffers, 49 free branch heads, 30 trunk buffers, 12
repeaters, 21 region delay cells, 2 roots, 37 port buffers, 10 lane tree
cells, 5 chain buffers and 1 wire buffer.

Branch skew
-----------

``make check-r2-skew`` on the routed top of r2-2 fails: the nominal skew
between branches of a region at FF is at most 5 ps only for ``clk_mgmt``.

.. list-table::
   :header-rows: 1

   * - Clock and region
     - Worst pair (ps)
     - Median pair (ps)
   * - ``clk_core``, west strip
     - 6.9
     - 4.7
   * - ``clk_core``, channels
     - 31.2 (a tap gate of lane 0 against a committed-set clone)
     - 8.7
   * - ``clk_core``, east column
     - 28.1 (a span gate against a committed-set clone)
     - 1.5
   * - ``clk_mgmt``, east column
     - 1.1
     - 0.4

The commit pairs have a median nominal skew of 4.2 ps and a median OCV skew of
25.2 ps, no better than ``lpm_top_eco1``. The committed set's clones drive six
leaves each over a strip up to 265 um tall, so their branches arrive later
than the small gates' however the heads and leaves are sized.

Diagnosis
---------

The region delays that put the west strip and the channels level with the
east column are cells, while the east column's latency is largely wire
behind repeaters. They are chosen on placement estimates at FF and SS, but on
the trial route the west strip came out 20 to 25 ps after the east column at
FF, and further at SS (r2-1's worst setup path launches at 519 ps and captures
at 382 ps at SS). This is the review's finding T9. It costs both targets at
once: every tap input needs 4 to 9 delay cells instead of the 2 to 4 that the
OCV alone asks for, and paths from the west strip and channels into the east
column lose setup. Setup repair on global routes then split 8,330 nets by
their drivers' slew for 269 failing endpoints in r2-2, the same pattern that
the hold-buffer record found in the kit update's ECO, so most of those
buffers sit on paths that were not failing.

The worst endpoint on global routes in r2-2 was the enable of a clone of the
committed set's gate (-132.4 ps at SS): the commit enable now fans out to
every clone over the east column and the channels, and a clone checks its
enable against the clock at the head, a leaf level earlier than the
registers. Global routing ended with no overflow.

Sizing heads and leaves moves a branch by about 10 ps at most, so it does not
reach the committed set's clones. Keeping each head within one region (r2-2)
narrowed the spread of the head outputs after trunk sizing from 83 to 50 ps in
the east column and from 158 to 43 ps in the channels, at FF on the trial
route.

Next attempt
------------

* Region delays chosen and sized on the trial route at both corners, or
  built of wire and repeaters like the east column's trunk.
* Committed-set clones with fewer leaves each, or a leaf level cut by the
  clone's own span, so that their branches match the small gates'.
* Setup repair on global routes only after the tree's regions are level, and
  without the buffering move that splits nets by slew, or with each added
  buffer checked against a failing path.
