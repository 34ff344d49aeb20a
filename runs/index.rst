Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) in
mode ``func``, with scan flops, clock gates, 5% derates (10% on the SRAMs),
setup uncertainty, ideal clocks and placement parasitics. Area is standard-cell
area, macros not counted. Overflow and DRC counts need routing, which no run
has reached yet.

================ ========== ========= ========= ========= ======== ========= ===== =========
record           stage      WNS pix   TNS pix   WNS hclk  hold     overflow  DRC   area
                            (ps)      (ps)      (ps)      (ps)                     (um2)
================ ========== ========= ========= ========= ======== ========= ===== =========
synth_size       synthesis                                                         7,316 (N 2)
placement_first  detailed   -9.5      -46.4     +4.3      +10.6    not run   not   8,254
                 placement                                                 run
================ ========== ========= ========= ========= ======== ========= ===== =========
