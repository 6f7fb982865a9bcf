R13 and R14: the register-port fence, the frozen outline and the die-area goal
================================================================================

The locked limits gained a goal of at most 20,609 µm² of die area, the outline that 53% starting
utilization gave at the second RTL freeze. The flow now holds that outline (core 314.55 × 62.91
µm) instead of deriving it from each synthesis. A reading of R11's layout and records then raised
five findings, DR-15 to DR-19 in the design review. These runs settle the two that needed a
layout.

Register-port registers outside their region
--------------------------------------------

In R11 the port's 85 ``reg_clk`` registers lay 170 to 250 µm east of their west pins, beside the
register file. A crossing from the register file (the read data, bounded to one period) has no
preferred point along its length, and neither has the pin's 5 ns budget, so the placer left the
port where the register file's wiring pulled it.

A fence for the port alone moved the problem. Placed in the register region, the port dragged the
register file's read-data registers and their hold muxes west with it, and stretched the
one-cycle read path from the read mux instead of the crossing:

.. code-block:: text

   Startpoint: u_core_reset.reset_second$_DFF_P_
   Endpoint: u_regs.read_data[10]$_DFFE_PP_
     124.71 ... load_slew6036/Y (BUFx3_ASAP7_75t_R)
      68.03  992.34 v _086767_/Y (OAI22x1_ASAP7_75t_R)     at x = 5.6 um
            -72.79   slack (VIOLATED)

The request's synchroniser into ``core_clk``, which is part of the port, pulled the read enables
west the same way. The fix has three parts:

- The fence holds the registers clocked by ``reg_clk`` and the logic that feeds them (272
  instances, 46 µm², a strip 1.9 µm wide against the west edge at 40% utilization). The request's
  synchroniser into ``core_clk`` stays free, beside the register file.
- Before global placement the flow finds the registers outside the fence that drive logic inside
  it (the 32 read-data registers and the acknowledge), and after the first placement it holds them
  at the centre of their unit's other registers until the placement has settled. The crossings then
  carry the distance within their one-period bound.
- The floorplan check traces every sample and register-port pin to its registers, writes their
  distances, and fails when a register-port register lies outside the register region. Its broken
  layout moves ``u_port.reg_rdata[0]`` to x = 250 µm, which the check rejects.

The lanes' worst path at detailed placement (a differentiator product, -38.9 ps before the clock
trees) is the placement's usual spread: the flow's repair after the clock trees met it, as in R11.
Placed, the port's registers lie within 33.8 µm of their pins, the farthest being
``u_port.state[0]`` from ``reg_req``.

The layout picture
------------------

``runs/floorplan.png`` is drawn from the final DEF without wiring: the five macros and the port
fence outlined, the plan's four regions framed, registers in their unit's colour over the grey
logic, and the pins marked outside the die. It shows what the routed picture hid. The lanes fill
the datapath region, the timing estimator's registers take both ends of the strip, and the
register file, the sequencer and the correlator sit east of the bank column. The routed picture
stays as ``runs/layout.png``.

Runs
----

R13 ran ``make signoff`` with ``--record`` on the layout of the fence (commit fb37899, sign-off at
eight threads): SIGNOFF PASS, 28 passed, with the die-area goal met, and every own check passed,
the floorplan check among them. Its one flaw showed in the hand-off abstract: ``core_clk``'s pin,
placed by its centre on the south edge, stood 0.25 µm outside the outline. R14 moved the pin inside
and ran ``make signoff --record`` on commit 2843488 at four threads, in 54 minutes: SIGNOFF PASS,
28 passed, with the die-area goal met (20,608 of at most 20,609 µm²) and every own check passing.
Its figures are the recorded ones in ``runs/signoff.csv``.

========================  ==================  ==================  ==================
figure                    R11                 R13                 R14
========================  ==================  ==================  ==================
setup, SS                 +25.3 ps            +31.4 ps            +25.6 ps
hold, FF                  +7.9 ps             +8.8 ps             +8.4 ps
update loops, SS          +81.1 ps            +82.1 ps            +64.4 ps
shift setup, SS           +768 ps             +422 ps             +376 ps
register-port registers   207 to 251 µm       within 37.6 µm      within 33.8 µm
from their pins
``reg_clk`` port skew     —                   0.3 ps              0.4 ps
``core_clk`` port skew    4.6 ps              5.3 ps              4.9 ps
static IR drop            1.12% / 1.13%       1.12% / 1.13%       1.12% / 1.13%
cells placed              62,374              62,563              63,065
die area                  20,608 µm²          20,608 µm²          20,608 µm²
power, workload at TT     40.9 mW             40.8 mW             40.8 mW
========================  ==================  ==================  ==================

The shift-mode setup slack fell because its worst path is now the read-data crossing itself,
which spans the strip (``u_regs.read_data[5]`` to ``u_port.reg_rdata[5]``, 422 ps inside its 1 ns
bound in R13, ``u_regs.read_data[30]`` with 376 ps in R14). The update loops' slack moved with
the placement, from +82.1 to +64.4 ps, on a timing coefficient's update (``u_timing.gradient_2[3]`` to
``u_timing.coefficient_2[7]``). Hold at FF
stays on a scan input of the timing estimator's derivative line, at +8.4 ps
(``u_timing.derivative_line[18][3]`` to ``[18][4]/SI``), with the hold uncertainty unchanged at
8 ps. The port skew is the sign-off's largest distance of a port register's clock from their mean
at SS.

The own checks on R14's layout:

.. code-block:: text

   == scan-shift
   Shift: 1598 cycles of 10 ns on both clocks, scan_en and test_mode high
   SCAN PASS
   == reset-x
   RESET X PASS                                   (RTL, port reset first)
   RESET X PASS                                   (netlist, port reset first)
   PASS: SLVT share 0.0% within 35%
   PASS: starting utilization 52.86%, within 53% +/- 1 points
   core_clk at SS: 114 port registers, insertion delay min 235.5 mean 239.9 max 246.6 ps, skew 11.1 ps
   reg_clk at SS: 80 port registers, insertion delay min 69.2 mean 69.7 max 70.1 ps, skew 1.0 ps
   core_clk at FF: 114 port registers, insertion delay min 147.3 mean 149.3 max 152.6 ps, skew 5.2 ps
   reg_clk at FF: 80 port registers, insertion delay min 42.2 mean 42.7 max 43.1 ps, skew 0.9 ps
   PASS: update-loop setup slack 64.4 ps
     register-port: 122 registers, farthest 33.79 um (u_port.state[0]$_DFFE_PP_ from reg_req)
     ok: every register-port register within the register region (east edge 16.81 um)
   Floorplan check: 6 checks passed
   Own checks passed: scan-shift reset-x vt-share start-utilization port-clock-skew update-loop-slack floorplan

Not run: flat timing across a hierarchy, which has no hardened block to judge.
