Static drop of the top
======================

The first whole sign-off run of the top (top-route-1) read 3.40% of drop on
VDD and 2.50% on VSS against the top's 2.4% share. Two causes were found, and
the grid was changed for the second.

Stale feed points
-----------------

The sign-off configuration reads the bump feed points that
``scripts/bump_sources.py`` writes from the top's floorplan. The file of that
run had been written from an earlier floorplan (47 VDD and 44 VSS bumps),
because nothing rebuilt it when the floorplan was made again. Written afresh
from the floorplan of top-route-1 it has 54 VDD and 46 VSS bumps, and the same
layout then reads 3.07% (21.5 mV at ``u_lane6``) on VDD and 2.30% on VSS
(``signoff run --only ir`` on a copy of the configuration). ``make gds-top``
now brings the file up to date.

Where the lanes' current enters
-------------------------------

The analysis takes each lane's 32.6 mW in at the middle column of the lane's
M6 supply pins. In the current map of the run above, that current runs along
the 0.288 um M6 pins for up to 7 um to the nearest M7 connector, then through
the M8 straps (3 to 4 mA in a segment) to the M9 straps under the bumps. Lane
6, whose middle column was 3.5 um from the nearest VDD connector, read worst.
The drop among the top's own cells stayed under 8 mV everywhere.

The top's grid was changed in copies of the routed top, each then analysed by
the sign-off command's ``ir`` check alone with feed points written from the
copy:

.. list-table::
   :header-rows: 1

   * - M7 connectors
     - M8 and M9 straps
     - VDD
     - VSS
     - Note
   * - 0.544 um at 10.8 um
     - 1.6 um, 2.4 um apart
     - 3.07%
     - 2.30%
     - top-route-1 as built
   * - 0.544 um at 5.4 um
     - 1.6 um, 0.8 um apart
     - 1.69%
     - 1.52%
     - the router finds 301 spacing faults on M8
   * - 0.544 um at 5.4 um
     - 1.6 um, 1.0 um apart
     - 1.81%
     - 1.65%
     - adopted
   * - 0.544 um at 10.8 um
     - 1.6 um, 1.0 um apart
     - 2.42%
     - 2.15%
     - misses VDD by 0.02%

The kit asks for 1.0 um between straps wider than 1 um along a long run, which
the second row broke. The third row was adopted: connectors at half their
first pitch, and M8 and M9 straps 1.0 um apart. The connectors now take about a
quarter of M7 instead of an eighth.

Routing with the new grid
-------------------------

The first route with the adopted grid (at commit 66f08b3 with the straps 1.0
um apart) missed setup by 51.2 ps on the layout's extraction, at
``u_readout.word[22]`` from ``u_lane6``, and the decoder's clock gate
``u_cfg_dec.g_lane[4].g_tap[3].u_cg`` saw 63.1 ps of clock slew at TT against
the 60 ps limit. The same path had missed by 11.7 ps in top-route-1, and by
23.2 ps in a route with the old connectors and the new mesh, so each lane's
profile word is now registered at the top before the readout merges the
eight (RTL change 934dc9e), and the clock tree aims at 40 ps of slew instead
of 50. The next route met setup by 75.9 ps and hold by 6.9 ps on the layout's
extraction, and every clock pin was within the limit.
