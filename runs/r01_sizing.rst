R01: first synthesis and the choice of DIFF_TAPS
================================================

The first synthesis of the whole RTL, at SS with LVT and RVT cells and every register kept, counted
49,251 cells at the planned DIFF_TAPS = 11 (commit d2ac136). After the RTL changes of the next hour
the same setting gave 48,474. The differentiator's tap count is the sizing parameter, so the design
was then synthesized at every accepted value with ``make sizing`` (commit 85d5a4a plus the sizing
target):

=========  ======  =========  =========================  ==============================
DIFF_TAPS  cells   registers  area (µm², with macros)    synthesis estimate at 1.0 GHz
=========  ======  =========  =========================  ==============================
7          45,117  7,681      8,699                      met, 33 ps to spare
9          47,259  7,916      8,997                      met, 19 ps to spare
11         48,474  8,167      9,197                      met, 21 ps to spare
13         50,770  8,418      9,455                      met, 12 ps to spare
15         52,893  8,669      9,742                      met, 13 ps to spare
=========  ======  =========  =========================  ==============================

Each step of two taps adds about 1,100 cells: one more tap pair in each of the five
differentiators and 251 more window and delay-line registers. DIFF_TAPS = 13 comes nearest the
planned 50,000 cells (770 over, against 1,526 under at 11), so it is the design's setting. The
estimate at 13 leaves the least margin of the five, which the placement runs watch.

The counts are the synthesis tool's, of standard cells without macros, before scan, taps, clock
buffers and repair, which add about 4,300 cells at placement.
