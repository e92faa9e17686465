Integration notes
=================

These notes are for the SoC that instantiates ``ofe_top``. The ports and
registers are in *Crowfoot-OFE interface*.

Clocks
------

Drive ``clk_core`` at 1.44 GHz and ``clk_cfg`` at 720 MHz from one source, with
rising edges together. Inside the block the ``clk_cfg`` tree is matched to the
``clk_core`` branch of the west end within 30 ps at both corners, so the phase
between the two clock ports must stay within 20 ps at the block's pins. The
block times the two clocks as synchronous and has no synchroniser between them.

Port timing reference
~~~~~~~~~~~~~~~~~~~~~

Every port budget of the block counts from the mean clock arrival at the
block's own port registers, not from the clock pin. The block's port registers
sit behind its clock tree, and their insertion delay at each corner is given in
the table below once the tree is built. Balance the ISP, NPU and AXI4-Lite
master registers of the SoC to the same arrival, or the budgets do not hold.

=======================  ===============  ============
port group               budget           reference
=======================  ===============  ============
``isp_*`` inputs         310 ps           ``clk_core`` at the port registers
``npu_*`` outputs        310 ps           ``clk_core`` at the port registers
``axi_*`` both ways      600 ps           ``clk_cfg`` at the port registers
=======================  ===============  ============

The mean clock arrival at the block's port registers, measured by sign-off on
the routed top with its extracted parasitics, is:

=========  ==================  ==================
corner     ``clk_core``        ``clk_cfg``
=========  ==================  ==================
slow       573 ps              575 ps
typical    484 ps              497 ps
fast       441 ps              460 ps
=========  ==================  ==================

These figures rest on the SRAMs' typical-only views and are estimates.

Resets
------

Assert ``rst_core_n`` and ``rst_cfg_n`` together at power-up, and hold each for
at least three cycles of its clock. ``rst_cfg_n`` is the AXI4-Lite interface
reset: assert it together with the master's reset. Either reset may be asserted
alone later with the outcome given in *Crowfoot-OFE interface*. Assert both resets on
leaving test mode, because in test mode the reset synchronisers are bypassed.

Test
----

Scan shift runs at 200 MHz on both clock ports with ``test_mode`` and
``scan_en`` high. There are eight ``clk_core`` chains (``scan_in[7:0]`` to
``scan_out[7:0]``) and one ``clk_cfg`` chain (``scan_cfg_in`` to
``scan_cfg_out``). The scan flops have only an inverted output, so each chain
inverts an odd or even number of times as its length gives.

Power
-----

The drop budget is shared as 0.5% in the tile and 2.5% at the top. The top's
analysis takes its feed points at the SoC's bumps over the block. The SRAM
power assumed for the drop is 4 mW for each 256 x 256 macro and 1.5 mW for
each 256 x 64 macro, added to the power that the kit's Liberty gives.

Hand-off views
--------------

The block is delivered as the top's GDS and netlist, the tile's abstract (LEF)
and timing views for each corner, SPEF, the constraints for each mode, and the
pin order for the ISP and NPU edges. ``make handoff`` builds them into
``views/``.
