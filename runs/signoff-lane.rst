Sign-off of the lane
====================

The whole sign-off command ran on the routed lane (``signoff run
signoff/lpm_lane.toml -j 8 --record``) with the layout from commit 533137a,
the RTL unchanged since b8f1b20, and the configuration of commit 66cda31. It
took 17.5 minutes and gave the verdict ``SIGNOFF PASS lpm_lane``. The run
wrote its figures to ``runs/signoff.csv``, which the command's ``record``
check compares later runs with.

::

  PASS  slack        36 of 36 items passed, 82 s
  PASS  clocks       10 of 10 items passed, 271 s
  PASS  drc          3 of 3 items passed, 697 s
          note: 14608 markers lie in 11 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed, 138 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram_256x64
  PASS  gatesim      24 of 24 items passed, 841 s
  PASS  mutants      2 of 2 items passed, 948 s
  PASS  ir           2 of 2 items passed, 1047 s
  figures: bench_snapshot_cycles=1.3239e+05 synth_cells=18384 die_area_um2=10976 core_area_um2=10862
    cell_area_um2=2914.3 wire_length_um=1.362e+05 power_mw=32.616 period_ns=0.941
    setup_slack_ns=0.007087 hold_slack_ns=0.007783
  SIGNOFF PASS lpm_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The margins are thin: 7.1 ps of setup and 7.8 ps of hold at the sign-off
corners. Hold repair turned 102 input port buffers into delay cells, which
drive long wires and sit on setup paths. The clock tree has 262 ps of
insertion at SS and 22.0 ps of skew, and the port registers lie within
12.8 ps of their mean arrival. The static drop is 0.42% against the lane's
0.6%, at 32.6 mW. Power and drop are estimates, because the SRAM models give
only the specification's 2.0 and 1.2 mW and typical timing. The SRAMs have no
layout in the kit, so LVS and DRC take them as black boxes at their LEF pins.

Two mutants survived in control logic, within the bars (the SRAM enable's
``test_mode`` term in ``u_prof``, and the reset term of the ingest's load
gate). The bench holds ``test_mode`` at 0 and cannot see either at the ports.
