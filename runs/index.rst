Runs
====

One row per run that decided something. Timing is in mode ``func`` with scan
flops, clock gates, 5% derates (10% on the SRAMs) and uncertainty: at SS for
setup and FF for hold. Placed rows use ideal clocks and placement
parasitics, routed rows a propagated clock tree and extracted parasitics.
Area is standard-cell area, macros, fill and taps not counted.

================= ============ ======== ========= ========= ======== ========== ===== ==========
record            stage        WNS pix  TNS pix   WNS hclk  hold     overflow   DRC   area
                               (ps)     (ps)      (ps)      (ps)                      (um2)
================= ============ ======== ========= ========= ======== ========== ===== ==========
synth_size        synthesis                                                           7,316 (N 2)
placement_first   detailed     -9.5     -46.4     +4.3      +10.6    not run    not   8,254
                  placement                                                     run
congestion_first  global       not      not       not       not      71         not   not
                  route        read     read      read      read     (failed)   run   read
fill_flavors      detailed                                           0          lost  not
                  route                                                               read
route_first       routed,      -2.2     -9.4      +11.1     +2.2     0          0     8,961
                  sign-off
closure_first     global       -52.6    -697      not       +4.6     0          not   not
                  route,                            read                        run   read
                  90ca7aa
closure_first     routed,      -2.9     -5.8      met       -7.4     0          0     8,789
                  sign-off,
                  4157067
closure_eco       ECO, every   -5.0     -6.1      not       -4.5     not        not   not
                  wire         (flow)   (flow)    read      (flow)   read       run   read
                  routed again
closure_eco       two-round    +9.4     0         met       +4.9     0          0     8,917
                  ECO,
                  sign-off,
                  ce7a4e1
release_1_1       global       0.0      0         met       +3.7     0          not   not
                  route        (flow)   (flow)              (flow)              run   read
                  (1.1 tree)
release_1_1       routed, no   +1.8     0         met       +0.8     0          0     8,724
                  ECO,
                  sign-off,
                  5466662
release_1_1       full-route   +9.5     0         met       +5.1     0          0     8,750
                  ECO,
                  sign-off,
                  f2e7805
eco_1_2           ECO trial 6, -43.1    -598      met       -3.7     0          0     not
                  routed, the  (flow)   (flow)              (flow)                    read
                  flow's
                  extraction
eco_1_2_run       1.1 rebuilt, +9.5     0         met       +5.1     0          0     8,750
                  sign-off
eco_1_2_run       ECO route,   not      not       not       not      0          165   not
                  80cb278      read     read      read      read                      read
slices_replace    global       -0.4     -0.4      met       +1.5     0          not   not
                  route,       (flow)   (flow)              (flow)              run   read
                  6026075
release_1_2       routed,      +2.9     0         met       +4.5     0          0     8,771
                  three-round
                  ECO,
                  sign-off,
                  27e0021
================= ============ ======== ========= ========= ======== ========== ===== ==========

``release_1_0.rst``, ``release_1_1.rst`` and ``release_1_2.rst`` record the
release runs; the second also records the 1.1 candidate, which missed pin
slew without the ECO. ``eco_1_2.rst`` records the trials of the ECO that
first carried revision 0x11 on the 1.1 layout, and ``eco_1_2_run.rst`` its
release run, which stopped at routing. ``slices_replace.rst`` records the
replacement slice columns at global route, and ``tree_repeat.rst`` the cause
and fix of the tree stage that did not repeat. ``views_readback.rst`` records
the read-back of the hand-off views, and ``own_checks.rst`` each own check
on a bad input.

``signoff.csv`` holds the figures of each full sign-off run, written by
``signoff run --record``.
