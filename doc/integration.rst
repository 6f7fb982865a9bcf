ADCCAL integration notes
========================

ADCCAL is delivered as a hardened block: a 5:1 strip that sits between the converter's output
and the down-converter, with its own clock trees, power grid and scan chains. This document tells
the chip's top-level owner what the block expects around it. The ports and registers are in the
ADCCAL interface, and the behaviour in the ADCCAL specification.

Views
-----

``make views`` writes the hand-off views from the final layout into ``build/adccal/views``, and
``make gds`` the layout:

=============================  ==============================================================
view                           contents
=============================  ==============================================================
``build/adccal/6_final.gds``   the layout, with the standard cells merged and the SRAM macros
                               as empty cells, to be filled from the macro library's GDS
``adccal.lef``                 the abstract: outline, pins, and obstructions on M1 to M9
``adccal_SS.lib``              timing model at SS, 0.63 V, 100 °C
``adccal_TT.lib``              timing model at TT
``adccal_FF.lib``              timing model at FF
``adccal.v``                   the final netlist, with scan
``adccal.spef``                parasitics of the final layout
``adccal.sdc``                 the functional constraints as the layout was timed with them
=============================  ==============================================================

Each timing model is written in a session of its own, with one corner loaded, from constraints
without a driving cell on the clock ports, so the fast model carries the fast clock-to-output
delays. The memories have typical Liberty only, and the figures on their pins in both models rest
on that view with a 10% derate: treat them as estimates.

Placement and pins
------------------

Place the strip with its south edge facing the converter and its north edge facing the
down-converter. Lane k of ``in_data`` enters over the k-th quarter of the datapath region, and
lane k of ``out_data`` leaves over the same quarter, so the converter's and the down-converter's
lanes line up with the block's without crossing. ``core_clk`` enters at the middle of the south
edge. The register port, its clock, the resets and the scan pins are on the west edge.

The block routes signals on M1 to M7 and keeps M8 and M9 for power. Its supply pins, VDD and VSS,
are straps on M9; connect the top's grid to them on M9 or above. The block's own static IR drop
was measured with the supply fed over those pins; the top must leave room for its own drop within
the 3% that the specification allows for the whole path.

Clocks
------

``core_clk`` is the converter's word clock at 1.0 GHz. The block's tree gives an insertion delay
of 231 to 252 ps at SS, and 234 to 241 ps at the port registers;
the timing models include it. ``reg_clk`` is asynchronous to ``core_clk`` and runs at 100 MHz. Both clocks
must run while their resets are held.

Resets
------

At power-up, assert both resets together and release ``core_rst_n`` no earlier than three
``reg_clk`` cycles after ``reg_rst_n`` was asserted. After that, either reset can be applied on its
own at any time, for at least three cycles of its own clock.

Test
----

Scan is full, with eight chains: ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 6 on ``core_clk``
and chain 7 on ``reg_clk``. Chain lengths are 1,278 flip-flops for each core chain and 85 for
the register-port chain. Raise ``test_mode`` and ``scan_en`` to shift, with both clocks at 10 ns.
The scan flip-flops have only an inverted output, so a chain may invert its data, as
``scripts/scan_chains.py`` reports for each chain. With ``test_mode`` low every ``scan_out`` is held low.

Latency
-------

The latency from ``in_data`` to ``out_data`` is fixed at 14 ``core_clk`` cycles, in every mode of
the estimator and through every commit, which the down-converter relies on to align the four
channels of the transceiver.
