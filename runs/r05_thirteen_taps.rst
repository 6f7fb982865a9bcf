R05: the layout at DIFF_TAPS = 13
=================================

The design was rebuilt from synthesis at DIFF_TAPS = 13 (commit 22c0c16) with the fixes of R04.
Synthesis gave 50,770 cells and a 299.70 × 59.94 µm core at 53.02% starting utilization.

========================  ===================================================
figure                    sign-off
========================  ===================================================
setup slack, func, SS     +29.2 ps
hold slack                +8.4 ps
cells after routing       54,679 (445 clock buffers, 1,299 hold buffers)
cell area                 8,035.5 µm², utilization 58.5%
SLVT / LVT / RVT          0 / 15,591 / 39,088 cells
power, workload at TT     41.3 mW
wire length               279,060 µm
die and core area         18,746 µm² and 17,964 µm²
========================  ===================================================

Every check passed except ``record``. Of the project's own checks, the scan shift simulation
failed: repair had used a CKINVDCx16 as a buffer on one scan path, and the chain tracer stopped
there, leaving chain 4's 1,191 flip-flops on no chain. The tracer now follows that cell as an
inverter (commit after ce38bd1), and all eight chains (1,190 or 1,191 flip-flops on ``core_clk``,
85 on ``reg_clk``) flush with no mismatch. The other own checks passed: the four-state reset check
on the RTL and the netlist, SLVT 0.0%, starting utilization 53.02%, port-register skew 6.5 ps at
SS and 5.0 ps at FF for ``core_clk`` with insertion delays of 217 to 224 ps at SS, and the update
loop's worst setup slack of +94.2 ps at SS.
