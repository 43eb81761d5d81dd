Runs
====

Each row is a run that decided something. Setup and hold are the worst slack
at the slow and fast corners, with ideal clocks before the clock tree and
propagated clocks after it, as the flow reports them. Sign-off figures are
given only where the sign-off command produced them. A dash means the stage
did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Level
     - Stage reached
     - Setup WNS / TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells / area
   * - ``01_partition_size``
     - ``c28093c``
     - fallback_port, 8 clients
     - detailed placement
     - -85.8 / -1,604
     - +18.7
     - -
     - -
     - 56,339 / 8,742 um2
   * - ``03_top_standin``
     - ``1736c86``
     - fallback_switch, stand-ins
     - detailed placement
     - 0 / 0
     - +32.5
     - 2% of the die over 100% (estimate)
     - -
     - 30,480 synthesized
   * - ``02_partition_timing``
     - ``c0b0df1``
     - fallback_port, 6 clients
     - detailed placement
     - 0 / 0 (core +13.6)
     - +16.4
     - -
     - -
     - 47,920 / 7,575 um2
   * - ``04_bench_mixed``
     - ``c0b0df1``
     - testbench
     - 10 of 10 runs
     - -
     - -
     - -
     - -
     - 0.7812 G cells/s
   * - ``05_mutants``
     - ``c0b0df1``
     - both
     - mutants and coverage
     - -
     - -
     - -
     - -
     - 23 and 21 of 30 caught
   * - ``06_top_placed``
     - this commit
     - fallback_switch
     - detailed placement
     - core +17.7, client pins -248.1 / -119,852
     - -
     - 0.0998 (placement)
     - -
     - 27,476 synthesized
   * - ``07_partition_back_end``
     - ``c0b0df1``
     - fallback_port, 6 clients
     - final GDS and abstract
     - +4.6 / 0 (sign-off)
     - +8.8 (sign-off)
     - 0
     - 0 (router)
     - 56,023 / 9,206 um2
   * - ``08_scan_clk_buffer``
     - this commit
     - fallback_port, 6 clients
     - final GDS
     - +12.3 / 0 (sign-off)
     - +8.2 (sign-off)
     - 0
     - -
     - 5,708 hold buffers
   * - ``09_mutants_answered``
     - this commit
     - both
     - mutants
     - -
     - -
     - -
     - -
     - 26 and 28 of 30 caught
   * - ``10_top_first_pass``
     - ``86bdc24``
     - fallback_switch
     - final GDS, shift ECO round
     - -822 / -736,990 (flow, func50, client pins included)
     - -270.7 (flow, client pins); shift +10.7 slow, -34.0 fast
     - 68 tracks, 0 edges short
     - 24 (router, M6 at u_port0)
     - die 1126.224 x 304.56 um
   * - ``11_partition_signoff``
     - ``ae9bef6``
     - fallback_port
     - whole sign-off, open (crossings)
     - +9.1 / 0 (sign-off)
     - +4.0 (sign-off)
     - 0
     - 0 (router and deck)
     - 47,890 synthesized, IR 0.92%
   * - ``13_own_checks``
     - ``86bdc24``
     - both
     - own checks
     - flat -822 (func50), -236 (shift)
     - flat -22 (func50), -72 (shift)
     - -
     - -
     - 6 of 8 checks pass
   * - ``12_top_signoff``
     - ``86bdc24``
     - fallback_switch
     - whole sign-off, stopped in the DRC deck
     - -793 (sign-off, func50 slow)
     - -271 (sign-off, client inputs only)
     - -
     - not finished (479 of 701 windows)
     - 388 mW, IR 2.93% / 3.31%
   * - ``14_top_second_pass``
     - ``064f564``
     - fallback_switch
     - final GDS, layout and shift ECO rounds
     - layout mode -50.6 / -1,146 routed, -192.1 / -60,503 after the ECO
     - layout mode -34.1 routed, -1.2 after the ECO; shift -23.6
     - 190 tracks, 0 edges short
     - 0 (router)
     - tree step: hold buffers 4,358 (11,800 in the first pass)
   * - ``15_signoff_second_pass``
     - ``064f564``
     - both
     - whole sign-off of both levels, own checks
     - partition +9.1 (sign-off); top -426 (sign-off), flat -507
     - partition +4.0; top flat +7.1 (func), -104 (shift)
     - -
     - partition 0; top deck 0 (701 windows)
     - partition SIGNOFF PASS
   * - ``16_top_third_pass``
     - ``c43941e``
     - fallback_switch
     - final GDS, layout and layout_shift ECO rounds; sign-off of slack,
       electrical, parasitics and corners; own checks
     - layout mode +21.2 after the ECO; sign-off -34.3 (3 endpoints); flat
       -135.8
     - sign-off -15.2 (6 endpoints, fast); flat +4.8 (func), -45.4 (shift)
     - 95 tracks, 0 edges short
     - 0 (router)
     - 91,453 top cells; core skew 86.6 ps, insertion 679.6 ps
   * - ``16_top_third_pass``
     - ``4d27dcf``
     - fallback_switch
     - the same flow with the mux constraints mended; sign-off of slack,
       electrical, parasitics and corners; own checks
     - sign-off -171.2 (57 endpoints); flat -181.1
     - sign-off -15.2 (6 endpoints, fast); flat +5.8 (func), -45.3 (shift)
     - 95 tracks, 0 edges short
     - 0 (router)
     - no register unclocked in shift
   * - ``17_top_fourth_pass``
     - ``2dd1c9a``
     - fallback_switch
     - second build: final GDS; sign-off of slack, electrical, parasitics,
       corners, grid and drop; own checks
     - sign-off -8.1 (15 endpoints); flat -7.0
     - sign-off: only the client pins miss; flat -33.8 (func), -123.5
       (shift)
     - 3,091 tracks after the repair
     - 0 (router)
     - 99,403 top cells; core skew 130.3 ps; drop 1.63% / 1.87%
   * - ``17_top_fourth_pass``
     - ``288efb0``
     - fallback_switch
     - third build: final GDS; sign-off of slack, electrical, parasitics and
       corners; own checks
     - sign-off -10.7 (6 endpoints); flat -6.3
     - sign-off -15.0 (226 endpoints, fast); flat +7.1 (func), -36.0
       (shift)
     - 230 tracks after the repair
     - 0 (router)
     - 72,090 top cells; core skew 75.5 ps
   * - ``17_top_fourth_pass``
     - ``c7ff08d``
     - fallback_switch
     - fourth build, the landing layout: final GDS; sign-off of slack,
       electrical, parasitics, corners, grid and drop; own checks
     - sign-off met besides the client and scan pins; flat -15.0
       (``time_gray``)
     - sign-off -17.8 (113 endpoints, fast); flat +7.1 (func), -20.5
       (shift)
     - 1,070 tracks after the repair
     - 0 (router)
     - 76,903 top cells; core skew 69.5 ps; drop 1.63% / 1.87%
   * - ``18_top_fifth_pass``
     - ``cd40bf6``
     - both
     - ``make signoff`` from a clean checkout: partition whole run; top
       final GDS, slack and electrical, whole run (see the record)
     - partition +9.1 (sign-off); top as the fourth build above
     - partition +4.0; top sign-off -17.8 (113 endpoints, fast)
     - as the fourth build above
     - partition 0
     - partition SIGNOFF PASS in 4,347 s
   * - ``18_top_fifth_pass``
     - ``cf8366f``
     - fallback_switch
     - first build: ECO on the open extractor's parasitics; sign-off of
       slack and electrical
     - sign-off -11.7 (5 endpoints)
     - sign-off: only the client pins miss
     - 145 tracks before the repair, 71 after
     - 20 after routing (core trunk, M6), 0 after the ECO
     - 7,898 hold buffers in the last round
   * - ``18_top_fifth_pass``
     - ``ad3dc04``
     - fallback_switch
     - second build: ECO rounds just under 0; sign-off of slack and
       electrical; own checks
     - sign-off met besides the client and scan pins; flat +4.5
     - sign-off -3.4 (2 AXI inputs in shift); flat +5.0 (func), -93.2
       (shift, before ``137a9ad``)
     - as the first build
     - 0 after the ECO
     - -
   * - ``18_top_fifth_pass``
     - ``f22b26c``
     - fallback_switch
     - third build, the landing layout: a last shift round; sign-off of
       slack, electrical, grid and drop (routing not ended); own checks
     - sign-off met besides the client and scan pins (+4.4 in func50);
       flat +4.5
     - sign-off met besides the client pins (+5.0); flat +5.0 (func),
       -44.0 (shift)
     - as the first build
     - 0 after the ECO
     - 75,253 top cells; core skew 102.2 ps (fast); drop 1.63% / 1.87%
   * - ``19_whole_runs_and_clock_trials``
     - ``5106106``
     - fallback_switch
     - the landing layout rebuilt from an empty build folder; whole sign-off
       run, every check reported
     - sign-off met besides the client and scan pins (+4.7 in func50);
       flat +4.5
     - sign-off met besides the client pins (+1.0 in shift); flat +5.0
       (func), -44.0 (shift)
     - as ``18_top_fifth_pass``
     - 0 (routing and DRC checks)
     - 75,253 top cells; core skew 102.2 ps (fast); drop 1.63% / 1.87%
   * - ``19_whole_runs_and_clock_trials``
     - ``24ba6b7``
     - fallback_switch, clock trial (``CLOCK_TRIAL=1``)
     - fourth build: flat and clock checks, sign-off of slack
     - sign-off met besides the client and scan pins (+4.1 in func50);
       flat +4.5
     - flat +6.7 (func), -25.8 (shift)
     - -
     - 0 after the ECO
     - 74,806 top cells; core skew 39.3 ps (slow), 39.2 ps (fast)
   * - ``20_egress_share_and_port_mends``
     - ``3af9060``
     - fallback_port
     - sign-off, whole run
     - +7.7 / 0 at sign-off; +4.9 in the flow
     - +8.5
     - -
     - 0 judged
     - 54,021 synthesized, 9,417 um2 placed, die 138.24 um
   * - ``20_egress_share_and_port_mends``
     - ``3af9060``
     - fallback_switch
     - sign-off, checks in groups
     - flat +2.9 (func)
     - flat +4.8 (func), -44.1 (shift)
     - -
     - not judged
     - die 1195.344 x 313.2 um
   * - ``21_partition_signoff_and_slvt_clocks``
     - ``c3a91e1``
     - fallback_port
     - sign-off, whole run
     - +7.7 / 0 at sign-off; +4.0 in the flow
     - +8.1
     - -
     - 0 judged
     - 54,021 synthesized, 64,259 cells final, die 138.24 um
   * - ``21_partition_signoff_and_slvt_clocks``
     - ``704dcd6``
     - fallback_switch, SLVT clock network
     - sign-off, whole run
     - +13.8 at sign-off besides the client and scan pins; flat +7.7
     - +3.4 at sign-off besides those pins; flat +5.9 (func), -61.5 (shift)
     - -
     - 0 judged
     - 80,695 top cells; core skew 86.2 ps (fast); drop 1.76% / 1.95%
   * - ``22_request_turns_and_catch_up``
     - ``b480c09``
     - fallback_port
     - sign-off, whole run
     - +4.4 in the flow
     - +8.9 in the flow
     - -
     - 0 judged
     - failed only the crossings check
   * - ``22_request_turns_and_catch_up``
     - ``b293e09``
     - fallback_port
     - sign-off, whole run
     - +13.5 / 0 at sign-off; +3.9 in the flow
     - +6.4
     - -
     - 0 judged
     - 54,179 synthesized, 63,749 cells final, die 138.24 um
   * - ``22_request_turns_and_catch_up``
     - ``858e700``
     - fallback_switch
     - flat and clock checks
     - flat +10.9 (func)
     - flat +6.4 (func), -20.4 / -35.5 (shift, slow / fast)
     - -
     - -
     - scan pins 0.8 ps after the core pins (fast); partition of ``b480c09``
   * - ``22_request_turns_and_catch_up``
     - ``b293e09``
     - fallback_switch, SLVT clock network
     - sign-off, whole run
     - +1.0 at sign-off besides the client and scan pins; flat +2.8
     - +9.0 at sign-off besides those pins; flat +8.7 (func), -53.2 (shift)
     - -
     - 0 judged
     - 77,066 top cells; core skew 39.2 ps (fast); drop 1.76% / 1.95%
   * - ``23_playout_lead_first_cell_and_refill``
     - ``77e3b49``
     - fallback_port
     - sign-off, whole run
     - +8.3 / 0 at sign-off; +2.0 in the flow
     - +9.1
     - -
     - 0 judged
     - 55,319 synthesized, 65,620 cells final, die 138.24 um; first run failed only the record check
   * - ``23_playout_lead_first_cell_and_refill``
     - ``77e3b49``
     - fallback_switch, ECO edits of ``745dc3f``
     - sign-off slack and flat checks
     - -0.2 in the last layout round; flat -60.5 (``cfg_phase``)
     - -5.1 at sign-off on 14 scan inputs (shift, fast); flat -45.1 (shift)
     - -
     - -
     - core insertion 640.0 ps (slow); skew 70.6 ps (fast)
   * - ``23_playout_lead_first_cell_and_refill``
     - ``77e3b49``
     - fallback_switch, scan buffers in the first round
     - sign-off slack and flat checks
     - -4.4 in the last layout round; flat -38.9 (``cfg_phase``)
     - -2.8 at sign-off on 10 scan inputs (shift, fast); flat -45.4 (shift)
     - -
     - -
     - same routed database as the build before
   * - ``23_playout_lead_first_cell_and_refill``
     - ``a387f79``
     - fallback_switch, SLVT clock network
     - sign-off, whole run
     - +2.5 at sign-off besides the client and scan pins; flat -38.9 (``cfg_phase``)
     - +6.8 at sign-off besides those pins; flat +4.7 (func), -45.4 (shift)
     - -
     - 0 judged
     - 79,469 top cells; clock slew 96.0 ps at two flops; drop 1.75% / 1.95%
   * - ``24_refill_order_and_request_bound``
     - ``3e2e943``
     - fallback_port, order by a 13-bit product
     - floorplan
     - -
     - -
     - -
     - -
     - 57,714 synthesized, core 136.08 um for 9,043 um2; the top's floorplan stopped (memory row outside the core)
   * - ``24_refill_order_and_request_bound``
     - ``21d3f43``
     - fallback_port
     - sign-off, whole run
     - +7.5 / 0 at sign-off; +1.4 in the flow
     - +8.2
     - -
     - 0 judged
     - 56,054 synthesized, 67,109 cells final, die 138.24 um
   * - ``24_refill_order_and_request_bound``
     - ``a7d1f15``
     - fallback_switch, first build
     - flat and clock checks
     - flat -8.0 (read answer bit 176 into ``u_port7``)
     - flat -11.4 (``cfg_phase``, func, fast), -46.2 (shift)
     - -
     - -
     - core insertion 651.8 ps (slow); skew 90.2 ps (fast); cfg_clk 419.4 ps
   * - ``24_refill_order_and_request_bound``
     - ``82065a7``
     - fallback_switch, SLVT clock network
     - sign-off, whole run
     - -9.7 at sign-off on read answer bit 176 besides the client and scan pins; flat -8.0
     - flat +7.0 (func), -33.8 (shift)
     - -
     - 0 judged
     - 75,965 top cells; clocks pass; drop 1.96%
