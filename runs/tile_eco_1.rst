Tile ECO 1: leaf buffers and hold on the routed tile (stopped)
==============================================================

The sign-off run on the routed tile of tile_route_2 left three small misses:

.. code-block:: text

   fail hold/func/FF: -0.000438 ns, col_term_out[123]_reg/QN to flag_out[119]_reg/SI; 1 of 9662 endpoints miss
   fail port_skew/func/SS/clk: 0.049003 ns (at most 0.04715), row[3].column[3].u_element.flag_reg/CLK at 0.2811, mean 0.3301
   fail slew/func/TT: 84.53 ps (at most 60), flag_out[127]_reg/CLK; 1 of 4702 pins over

The last two have one cause. The tree builder hung both registers straight on
the nets ``clknet_1_0_0_root_clk_regs`` and ``clknet_1_1_0_root_clk_regs``,
which drive twelve leaf buffers each. Such a register is clocked a leaf
buffer earlier than the rest (49 ps before the mean at SS), and at the far
end of a trunk net it sees the trunk's slew.

``flow/tile/eco.tcl`` (``make tile-eco-gds``) reads the routed database with
its SPEF, gives every register that shares a net with a working clock buffer
(the builder's dummy loads drive nothing and are left aside) a BUFx4 leaf
buffer of its own next to its clock pin, repairs hold to a 2 ps margin, and
reroutes the nets of every new or moved cell. It found exactly the two
registers, and repair added three hold cells; 60 nets were rerouted.

The detailed router then treated the whole tile again, from 967 violations
after its first pass to 849 after its second, and stopped after about
1.5 hours with 4 threads on a loaded machine:

.. code-block:: text

   [ERROR DRT-1231] Pin row\[6\].column\[3\].u_element.slot_register\[1\].frac\[6\]_reg/SI does not have access point

That pin's net was not among those touched. The routed tile of tile_route_2
therefore stays the tile that is handed off and that the top was built on,
with the three misses listed in ``signoff/pending``. Next time the ECO should
keep the global-route guides of the untouched nets, so that the router only
repairs around the change, and destroy the wires of nets that lose pin access
as well, then route again.
