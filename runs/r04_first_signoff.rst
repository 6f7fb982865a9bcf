R04: first routed layout and the first whole sign-off run
=========================================================

The placed design of R02 (DIFF_TAPS = 11) was taken through the clock trees, global and detailed
routing, an ECO round and fill to GDS, and ``signoff run`` judged every check in both modes at every
corner.

The first detailed routing stopped at once:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_table.u_ram.u_mem/rd_out[0] (fakeram7_256x32).
   475 pins have none

Every fakeram pin lies 0.012 µm + k × 0.048 µm above the macro's origin, as do the M4 tracks, and
the macros placed against the north edge had their origins 0.018 µm off that grid. The floorplan
now snaps each macro down to the M4 pitch (commit d1df585), and routing then converged to zero
violations in nine iterations.

============================  ===================  ======================================
figure                        sign-off             flow's own report at 6_final
============================  ===================  ======================================
setup slack, func, SS         +26.8 ps             +21.7 ps
hold slack                    +8.7 ps              +8.8 ps (FF)
core_clk port skew, SS/TT/FF  13.0 / 6.7 / 4.0 ps
clock-pin slew at TT          24.6 ps (limit 60)
IR drop VDD / VSS             1.33% / 1.09%
power, workload at TT         40.2 mW
router and DRC markers        0 / 0                0
wire length                   267,767 µm
============================  ===================  ======================================

The run ended SIGNOFF FAIL with 25 checks passing. Three items failed:

* ``electrical:port_buffers``: the eight ``scan_out`` ports were driven straight by their AND
  gates, because the chains are joined after the ports are buffered. The clock-tree stage now
  buffers each ``scan_out`` net first.
* ``mutants:all``: 25 of 30 caught, 26 needed. The test-mode capture of commit ce38bd1 answered it.
* ``record``: no row in ``runs/signoff.csv`` yet.
