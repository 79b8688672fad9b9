top-place-4: the top placed against the placed slice
====================================================

Commit fba32b5, `make top-place top-check`, 4 threads, with the abstract of run slice-place-4.

.. image:: img/top_place.png

==========================  ==============  ==============
figure                      top-place-3     top-place-4
==========================  ==============  ==============
die                         375.2 x 421.7   373.5 x 418.5
spine cells, synthesis      19,394          19,394
spine cell area             3,438 um2       3,424 um2
setup WNS, SS, func         -19.2 ps        -19.0 ps
setup TNS, SS, func         -37.8 ps        -37.5 ps
hold WNS, FF                -3.6 ps         +2.3 ps
PLL configuration setup     +9,556.6 ps     +9,591.5 ps
PLL configuration hold, FF  -3.6 ps         +4.7 ps
==========================  ==============  ==============

Two failures came first. Pin placement stopped on the AXI write corridor::

    [WARNING PPL-0110] Constraint has 358 pins, but only 238 available slots.
    [ERROR PPL-0111] 1 constraint(s) does not have available slots for the pins.

The 256-bit W bus and its address and strobes need every track of the corridor west of the keep-out,
so the pins now sit one track apart, alternating between M5 and M7. Then the floorplan check found
five VDD and five VSS feed points off their straps, from bump pads in the top row that overhung the
die. Pads that do not fit wholly on the die are now left out of the bump file.

The worst setup paths are a clock-domain crossing into the APB side of the error log::

    u_core_registers.u_event_send.held_data[46] -> u_regfile.lost_q[1]    -19.0

They are bounded by a set_max_delay in the func constraints, and the held data is stable for the whole
handshake, so the bound, not the logic, is what the next run should look at.

The floorplan check held every target: slice orientations and positions, the keep-out clear of cells
and blocked for signal routing on M1 to M7, pin sides per interface, VDDPLL apart from VDD, and chains
per domain (four clk chains, one pclk chain of 1,225 flops, one ref_clk chain of 27 flops). M8 and M9
over the ring carry only the VDDPLL and VSS straps; the signal blockage there comes from the top
routing layer (M7), not from an obstruction.
