Sign-off of the top
===================

The whole sign-off command ran on the routed top (``signoff run
signoff/lpm_top.toml -j 6``) with the layout built by ``make gds-top`` at
commit e4f19ce, on the routed lane of lane-route-1. The run started before the
top's ``[[crossing]]`` entries were written. Every check that had finished
when this record was written is below. ``drc``, ``mutants``, ``levels``,
``goals`` and ``record`` were still running, so the run has no verdict here.

::

  FAIL  crossings    1 of 2 items passed, 89 s
          fail unlisted/func: 1120 crossings with no [[crossing]] entry: ...
  FAIL  slack        38 of 39 items passed, 437 s
          fail setup/func/SS: -0.004018 ns (at least 0), u_lane0/prof_data[28] to u_readout.word[28]$_DFF_P_/D;
            1 of 16135 endpoints miss, by 0.004018 ns in all
  FAIL  ir           0 of 2 items passed, 926 s
          fail drop/VDD: 3.3974 % (at most 2.4), 23.8 mV at u_lane6 (93.81, 283.206)
          fail drop/VSS: 2.4987 % (at most 2.4), 17.5 mV at u_lane0 (93.81, 43.782)
  PASS  clocks       16 of 16 items passed, 781 s
  PASS  lvs          7 of 7 items passed, 593 s
  PASS  routing      5 of 5 items passed, 1178 s
  PASS  gatesim      24 of 24 items passed, 1235 s

Every other check that finished passed: lock, size, structure, design, equiv,
bench, coverage, placement, parasitics, electrical, rtl, corners, power,
grid, constrained, exceptions, sdc and macros.

The crossings were then listed in the configuration (Gray pointers and flush
levels as synchronizers, the FIFO words as qualified, the two reset pins as
resets), and ``--only crossings`` on the same layout passes 7 of 7.

The setup miss is one bit of lane 0's readout data, which crosses the die
from the south-west lane to the readout in the east column in one cycle. The
flow's own extraction put it at -11.7 ps. The static drop is over the top's
2.4% share on both rails, worst at the lanes' supply pins in the west column,
furthest from the east, with the plan's bump feed points and each lane at its
own 32.6 mW. Both stand in the pending list. The next work is a scripted ECO
stage on the routed top for the setup miss, and a denser M7 connection from
the mesh to the lanes' M6 pins for the drop.
