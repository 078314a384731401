views_1: order of SDC and parasitics in the timing-view script
==============================================================

Question
--------
flow/views.tcl reads the level's SDC before its extracted parasitics. The
SDC's port budgets take their reference register from sign-off's
``at_mean_arrival`` helper, which measures clock arrivals at the moment the
SDC is read, so the order could change the views. This probe reads the
parasitics first and compares the views.

What was run
------------
On the routed tile of run signoff_2 (build of commit 4c04d34: 7_eco.odb and
7_eco.spef), one OpenROAD session a corner, FF and SS, 2 threads each:

- a copy of flow/views.tcl with the ``read_spef`` block moved ahead of
  ``read_sdc`` (otherwise unchanged), and the same copy with
  ``set_load 0 [all_outputs]`` added after the port drive;
- a timing session that reads the parasitics first, then the SDC, sets the
  views' port drive, sets derates off and reads the arrival at
  ``row_load_out`` (the SDC's 4 fF load);
- two report_checks sessions to ``row_load_out``, one in each order.

The views of signoff_2 (SDC first, as committed) are the reference.

Results
-------
- The setup and hold tables and the mean register clock arrival
  (``.insertion``) are the same in both orders.
- All 1,074 clock-to-output tables differ: parasitics first gives them
  +6.3 ps at FF and +14.4 ps at SS (``row_load_out`` cell_rise at 1.44 fF:
  209.7 against 203.4 ps at FF, 398.8 against 384.3 ps at SS). Setting the
  output load to 0 changes nothing.
- The netlist's own arrival at ``row_load_out`` with derates off, at the 4 fF
  load: 207.6 ps (rise, early) at FF and 393.9 ps (rise, late) at SS.
  Interpolated at 4 fF, the committed views give 207.3 ps and 393.4 ps; the
  parasitics-first views give about 213.6 ps and 408 ps.
- The reference register that ``at_mean_arrival`` picks differs with the
  order (``flag_out[100]_reg`` with the SDC first, a ``frac[13]`` register of
  row 4, column 2 with the parasitics first); the report_checks paths to the
  port differ only in that capture reference (1.8 ps at FF). The data arrival
  is the same.

Conclusion
----------
The committed order gives clock-to-output tables that agree with the
netlist's own arrival within 0.5 ps at both corners; reading the parasitics
first would make them 6 ps (FF) and 14 ps (SS) slower than the netlist. The
script stays as it is. Why write_timing_model's output tables follow the
order was not found; the order is therefore part of the script's
correctness, and this record is where that is written down (the script was
left untouched during the clean sign-off run signoff_4, whose stamps hash
it). The same helper is
called in flow/top/finish.tcl, flow/top/eco.tcl and the tile's ECO, where the
SDC is also read before the parasitics, so their port budgets are referenced
to a register chosen on unparasitized arrivals (1.8 ps apart at FF on this
port); sign-off reads its own order and is what judges the ports.
