====================================
Helenor-RAST Interface Specification
====================================

1. Ports
========

The top ``rast`` has five interfaces. All ``clk`` ports are timed against the
core clock and all ``axi_`` ports against ``aclk``. Budgets count from the
mean clock arrival at the port registers. The south edge holds the first
three groups in the order given, west to east.

1.1 Coverage to the ROP
-----------------------

The coverage port carries one word a clock while ``cov_valid`` and
``cov_ready`` are both high at a ``clk`` edge. The fields are defined in
section 6 of the specification.

=================  =====  ====  =========================================
Port               Dir    Bits  Budget
=================  =====  ====  =========================================
``cov_pixel``      out    256   450 ps output delay
``cov_origin``     out    192   450 ps output delay
``cov_mask``       out      8   450 ps output delay
``cov_line_id``    out     14   450 ps output delay
``cov_last``       out      1   450 ps output delay
``cov_valid``      out      1   450 ps output delay
``cov_ready``      in       1   450 ps input delay
=================  =====  ====  =========================================

1.2 Clock and core reset
------------------------

=========  ===  ====  ======================================================
Port       Dir  Bits  Use
=========  ===  ====  ======================================================
``clk``    in   1     Core clock, 909 ps
``rst_n``  in   1     Core reset, synchronous, active low, 300 ps input delay
=========  ===  ====  ======================================================

1.3 Primitives from geometry setup
----------------------------------

A primitive is accepted at a ``clk`` edge where ``prim_valid`` and
``prim_ready`` are both high. ``prim_valid`` may fall before its primitive is
accepted, and the fields are taken only at the accepting edge. Fields follow
in the order of the pins.

=====================  ===  ====  ============================================
Port                   Dir  Bits  Content
=====================  ===  ====  ============================================
``prim_valid``         in   1     360 ps input delay, like every ``prim_`` input
``prim_ready``         out  1     360 ps output delay
``prim_x0``            in   24    Endpoint 0 x, s15.8 pixels
``prim_y0``            in   24    Endpoint 0 y, s15.8 pixels
``prim_x1``            in   24    Endpoint 1 x, s15.8 pixels
``prim_y1``            in   24    Endpoint 1 y, s15.8 pixels
``prim_half_width``    in   12    Half-width, u4.8 pixels
``prim_profile``       in   6     Profile index
``prim_line_id``       in   14    Line ID, returned with every word
=====================  ===  ====  ============================================

1.4 AXI4-Lite
-------------

The slave follows AMBA AXI4-Lite on the west edge, below the tile row. Every
``axi_`` port has an 820 ps budget against ``aclk``. ``aclk`` is divided from
the same source as ``clk`` outside the block, and its rising edges coincide
with every other ``clk`` edge. At the ports, an ``aclk`` rising edge may arrive
up to 20 ps before or after the ``clk`` edge that it coincides with. Paths
between the two clocks are timed with 75 ps of setup uncertainty (55 ps for
``aclk`` and the 20 ps of edge skew) and 28 ps of hold uncertainty, in both
directions.

=================  ===  ====
Port               Dir  Bits
=================  ===  ====
``aclk``           in   1
``aresetn``        in   1
``axi_awaddr``     in   12
``axi_awvalid``    in   1
``axi_awready``    out  1
``axi_wdata``      in   32
``axi_wstrb``      in   4
``axi_wvalid``     in   1
``axi_wready``     out  1
``axi_bresp``      out  2
``axi_bvalid``     out  1
``axi_bready``     in   1
``axi_araddr``     in   12
``axi_arvalid``    in   1
``axi_arready``    out  1
``axi_rdata``      out  32
``axi_rresp``      out  2
``axi_rvalid``     out  1
``axi_rready``     in   1
=================  ===  ====

``aresetn`` is synchronous and active low, with a 700 ps input delay.

1.5 Scan
--------

The scan ports are used in the ``shift`` mode only, in which both clocks run
at 100 MHz. ``scan_en`` is held low in the ``func`` mode.

==============  ===  ====  ===================================================
Port            Dir  Bits  Use
==============  ===  ====  ===================================================
``scan_en``     in   1     Scan enable and clock-gate test enable
``scan_in``     in   41    Chain inputs, 3 ns input delay in ``shift``
``scan_out``    out  41    Chain outputs, 3 ns output delay in ``shift``
==============  ===  ====  ===================================================

In the ``func`` mode the chain inputs carry 30% and the chain outputs 10% of
their clock's period as port delay, which only bounds those paths.

Chain 4t + c (t = 0..7, c = 0..3) is chain c of tile t. Chains 32 to 39 hold
the top's ``clk`` registers and chain 40 its ``aclk`` registers. No chain holds
more than 2,000 registers or mixes the two clocks. ``scan_en`` and every chain's
input and output stand on the west edge above the AXI4-Lite pins, in the
order of the pin order file.
