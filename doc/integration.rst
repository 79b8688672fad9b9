Integration notes
=================

Mehsana-L2P is delivered as one hard block. It contains four hardened map
slices, the spine and the core clock PLL, and it connects
to the dedup index (updates), the refcount engine (deltas), the map DRAM
controller (AXI4) and the control processor (APB and ``irq``). Ports and
registers are specified in *Mehsana-L2P interface*. The die follows the
outline of the slices, and in run top-place it was 370.872 x 415.26 um
(*Mehsana-L2P specification*, Top floorplan). The other figures below are
plan figures until the block is signed off, and the hand-off views carry the
measured ones.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Frequency
     - Notes
   * - ``ref_clk``
     - 100 MHz
     - Pad reference. Drives the PLL, the PLL control registers, and the core
       in bypass and scan shift.
   * - ``pclk``
     - 100 MHz
     - APB clock, asynchronous to ``ref_clk`` and to the core clock
   * - core clock
     - 1.0 GHz
     - Made by the PLL and not a port. Leaves on ``clk_out``.

``clk_out`` is the core clock one buffer after the PLL output. It is the
clock of the DRAM controller and the flash datapath, and the DRAM controller
runs the map DRAM at 1:2 from it (DDR5-4000), so AXI4 traffic between the
block and the controller crosses no clock domain. Every core flip-flop and
SRAM clock pin in the block sees the clock at most 595 ps after the PLL's
output pin, with skew within 100 ps (the plan budget is 550 ps). The trees of
the DRAM controller and flash datapath must be balanced to the same
insertion delay, measured from the PLL's output pin, and the block's measured
figure is delivered with its timing views. The AXI4, update and delta ports
are timed to the core clock at that insertion delay.

The external delays assumed at the ports, from the mean clock arrival at the
registers, are:

.. list-table::
   :header-rows: 1

   * - Interface
     - Input and output delay
   * - Update (``upd_*``)
     - 400 ps
   * - Delta (``dlt_*``)
     - 500 ps
   * - AXI4 master (``m_axi_*``)
     - 350 ps
   * - APB (``apb_*``)
     - 5 ns

Resets
------

The block has three active-low reset inputs, each asserted asynchronously and
released inside the block through a synchronizer: ``rst_n`` for the core,
``presetn`` for APB and ``ref_rst_n`` for the PLL control. Each must be held
for at least 30 ns, and ``pclk`` and ``ref_clk`` must run while a reset is
asserted and after it is released.

``rst_out_n`` is the core reset as the block releases it, timed to
``clk_out``. The block's core handshake outputs (``upd_ready``, ``dlt_valid``
and the AXI4 valids and readies) are held at 0 with it from power-up, before
the core clock runs. The DRAM controller, the dedup index and the refcount
engine must be reset by it, so that they leave reset together with the core. The
core also waits for PLL lock and for software, so a partner on an earlier
reset would return delta credits before the block can count them. For the
same reason the refcount engine must return its credits only after
``rst_out_n`` rises. AXI transactions outstanding at a core reset are dropped
by the DRAM controller, which is in reset at the same time.

The power-up sequence is:

#. Release ``ref_rst_n``, ``presetn`` and ``rst_n``. The core stays in reset
   because CTRL.CORE_RESET resets to 1, and the PLL is powered down.
#. Program the PLL through PLL_DIV (if the default of 1 GHz is not wanted)
   and clear PLL_CTRL.PD. These writes are accepted only while
   CTRL.CORE_RESET is 1.
#. Wait until PLL_STATUS reads LOCK = 1 and PENDING = 0.
#. Program MAP_BASE and MAP_LINES, and the coalescer and retry settings if
   the defaults are not wanted.
#. Clear CTRL.CORE_RESET and set CTRL.ENABLE.
#. Wait for STATUS.CFG_VALID. ``rst_out_n`` is high by then.

The PLL can be reprogrammed later only by setting CTRL.CORE_RESET again, which
also resets the partners through ``rst_out_n``. Software should stop and flush
the block first (*Mehsana-L2P interface*, Bring-up), because the core reset
loses the dirty lines of the map cache.

PLL lock
--------

The block relies on two properties of the PLL that its datasheet must
guarantee. In bypass the core clock is ``ref_clk`` and ``LOCK`` reads 1,
whatever ``PD`` is, because scan shift runs through the bypass. After any
configuration pin (``PD``, ``REFDIV``, ``FBDIV`` or ``POSTDIV``) changes,
``LOCK`` falls within 8 ``ref_clk`` cycles if the PLL loses lock, even
though the output may change at once. The spine holds the
core in reset for 16 reference cycles after it loads a new setting onto the
pins, and then until ``LOCK`` is high, so a ``LOCK`` that still shows the
old setting cannot release the core. A PLL that takes longer to drop
``LOCK`` needs a longer settle count in the spine (*Mehsana-L2P
specification*, PLL). The behavioural model delivered with the PLL views
keeps ``LOCK`` high for ``LOCK_DROP_CYCLES`` reference cycles (8 by default)
after a change.

Memory
------

The map macros are ``fakeram_256x64`` (256 x 64 bits, 16.72 x 42 um). The
design relies on read-before-write: in the cycle after an access, the read
data must be the word that was stored before that access's write, and a
write must replace the stored word. Any memory that replaces the macro must
behave this way. The read data after a cycle without an access is not used.

PLL supply
----------

The PLL has its own supply net ``VDDPLL`` at core voltage, kept apart from
``VDD`` and fed by two dedicated bumps placed at the PLL. It draws 6 mW. ``VSS``
is shared with the core. The static drop on ``VDDPLL``, as on ``VDD``, is
held within 2% across both levels of the block. The remaining bumps are on M9,
with each rail's bumps 50 um apart in a 35 um checkerboard of VDD and VSS.

Keep-out and pins
-----------------

The PLL sits at the south end of the block's spine, with a 10 um ring around
its 40 x 40 um footprint (60 x 60 um in all). No cell and no signal routing
may enter the ring on any layer, except the PLL's own pin nets inside the
block. Only the ``VDDPLL`` and ``VSS`` straps cross it, on M8 and M9. The
block routes signals on M1 to M7 and power on M8 and M9.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - North
     - ``upd_*``, ``dlt_*``
   * - South
     - ``m_axi_*`` (write channels west of the PLL, read channels east),
       ``ref_clk``, ``ref_rst_n``, ``rst_n``, ``clk_out``, ``rst_out_n``
   * - West
     - ``apb_*``, ``pclk``, ``presetn``, ``irq``

The test ports (``test_mode``, ``scan_en``, ``scan_in[21:0]``,
``scan_out[21:0]``) have no fixed edge. ``test_mode`` and ``scan_en`` must be
held at 0 in functional use. In scan shift ``test_mode`` forces the PLL
bypass, so every chain shifts at 100 MHz from ``ref_clk`` and ``pclk``.

Hand-off views
--------------

The Makefile builds these views of the top level:

* GDS of the top with the four placed slices,
* LEF abstract, including the PLL keep-out,
* Liberty timing model,
* Verilog netlist,
* SPEF,
* SDC for the ``func`` and ``shift`` modes.

The PLL's own views (LEF, Liberty for the SS, TT and FF corners, and the
behavioural model) and the simulation model of ``fakeram_256x64`` are
delivered with them, together with the per-slice port budgets, flat timing
and the IR drop on each rail.
