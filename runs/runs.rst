====
Runs
====

Every run below went through detailed placement with the hooks in ``flow/``.
Slack is setup at the slow corner with ideal clocks, 5% derates and 30 ps of
uncertainty, before any timing repair, for the runs that stopped at placement. The routed
runs' figures are from their sign-off runs unless marked as the flow's. The
overflow column counts the tracks that the global router left over its
adjusted capacity, which detailed routing resolved with no violation.

.. list-table::
   :header-rows: 1

   * - Run
     - TAIL_TAPS
     - Stage reached
     - Cells
     - Core area (um2)
     - WNS at SS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC markers
     - Utilization
     - SLVT
     - Record
   * - first_rtl
     - 4
     - detailed placement
     - 69,291
     - 33,838
     - -83.7
     - -4.01
     - not measured
     - not routed
     - not routed
     - 52.4%
     - 12.6%
     - ``first_placement.rst``
   * - synth_derate
     - 4
     - detailed placement
     - 67,931
     - 33,838
     - +26.7
     - 0.00
     - -14.9 (ideal clocks)
     - not routed
     - not routed
     - not measured
     - 13.9%
     - ``first_placement.rst``
   * - two_taps
     - 2
     - detailed placement
     - 65,855
     - 33,838
     - -92.0
     - -4.02
     - not measured
     - not routed
     - not routed
     - 49.4%
     - 9.6%
     - ``first_placement.rst``
   * - high_effort
     - 2
     - detailed placement
     - 64,477
     - 33,838
     - +37.8
     - 0.00
     - not measured
     - not routed
     - not routed
     - 49.1%
     - 16.4%
     - ``placement_high_effort.rst``
   * - outline_54
     - 2
     - detailed placement
     - 64,295
     - 30,717
     - +31.5
     - 0.00
     - -12.5 (ideal clocks)
     - not routed
     - not routed
     - 54.0%
     - 16.3%
     - ``placement_high_effort.rst``
   * - first_routed
     - 2
     - GDS, whole sign-off
     - 69,303
     - 33,838
     - +37.6
     - 0.00
     - +6.1
     - 51 edges one track over
     - 0
     - 50.5%
     - not measured
     - ``first_signoff.rst`` (with ``first_clock_tree.rst``, ``memory_pin_access.rst``, ``memory_clocks.rst``, ``eco_trial.rst``)
   * - final
     - 2
     - GDS, whole sign-off (SIGNOFF PASS)
     - 72,135
     - 30,717
     - +44.3
     - 0.00
     - +10.1 at FF
     - 4 at global route (M6), none left after detailed routing
     - 0
     - 56.2%
     - 16.5%
     - ``final_signoff.rst``, with ``ir_drop.rst`` and ``hold_eco.rst``
   * - memories_paired
     - 2
     - GDS, flow figures only
     - 80,244
     - 30,717
     - +43.0 (flow)
     - 0.00
     - +12.3 at FF (flow)
     - 1 at global route (M6)
     - 0 (router)
     - 58.7%
     - 10.0%
     - ``route_overflow.rst``, ``hold_before_routing.rst``
   * - closure_first
     - 2
     - GDS, whole sign-off (SIGNOFF PASS)
     - 78,867
     - 30,717
     - +43.8
     - 0.00
     - +11.2 at FF
     - 0
     - 0
     - 58.3%
     - 10.2%
     - ``excerpts/signoff_9b08b53.txt``, in ``closure_signoff.rst`` with ``timing_correlation.rst``, ``route_overflow.rst`` and ``hold_before_routing.rst``
   * - closure
     - 2
     - GDS, whole sign-off (SIGNOFF PASS), hand-off views
     - 78,344
     - 30,717
     - +38.2
     - 0.00
     - +10.8 at FF
     - 0
     - 0
     - 57.9%
     - 8.1%
     - ``closure_signoff.rst`` (2cec81e; buses in index order)
   * - release_1_0
     - 2
     - GDS, whole sign-off with --release (SIGNOFF PASS), hand-off
     - 78,344
     - 30,717
     - +38.2
     - 0.00
     - +10.8 at FF
     - 0
     - 0
     - 57.9%
     - 8.1%
     - ``release_1_0.rst`` (55d1012, the layout of 2cec81e built again)
   * - hold_recovery
     - 2
     - GDS, whole sign-off (all but rebuilt and record passed)
     - 66,153
     - 30,717
     - +43.4
     - 0.00
     - +6.5 at FF
     - 0
     - 0
     - 54.8%
     - 8.6%
     - ``hold_recovery.rst`` (64c03b1; placement of 1.0)
   * - unit_regions
     - 2
     - GDS, sign-off slack and power
     - 80,070
     - 30,717
     - +40.1
     - 0.00
     - +11.2 at FF
     - 0
     - 0 (flow)
     - 58.4%
     - 7.6%
     - ``unit_regions.rst`` (regions alone, 1.0's hold repair)
   * - regions_and_hold
     - 2
     - GDS, sign-off slack and power
     - 67,479
     - 30,717
     - +43.3
     - 0.00
     - +6.2 at FF
     - 0
     - 0 (flow)
     - 55.3%
     - 9.5%
     - ``unit_regions.rst`` (4bcdfe2)
   * - write_stream_fenced
     - 2
     - global route judged, dropped
     - not measured
     - 30,717
     - not measured
     - not measured
     - not measured
     - 2 (M6)
     - not checked
     - not measured
     - not measured
     - ``unit_regions.rst``, ``design_review.rst`` F1
   * - frozen_pins
     - 2
     - global route judged, dropped
     - not measured
     - 30,717
     - not measured
     - not measured
     - not measured
     - 1 (M6)
     - not checked
     - not measured
     - not measured
     - ``unit_regions.rst`` (9efb915 with the M6 reserve of 0.15)
   * - record_1_1
     - 2
     - GDS, whole sign-off with --record (SIGNOFF PASS)
     - 67,623
     - 30,717
     - +42.8
     - 0.00
     - +5.8 at FF
     - 0
     - 0
     - 55.3%
     - 9.7%
     - ``excerpts/signoff_fcbb899.txt``, in ``release_1_1.rst``
   * - release_1_1
     - 2
     - GDS, whole sign-off with --release (SIGNOFF PASS), hand-off
     - 67,623
     - 30,717
     - +42.8
     - 0.00
     - +5.8 at FF
     - 0
     - 0
     - 55.3%
     - 9.7%
     - ``release_1_1.rst`` (1b9ca2d, the layout of fcbb899 built again)
   * - gating_first
     - 2
     - clock tree (flow), memory gates left on the tree
     - not counted
     - 30,717
     - +10.5 (flow, after the tree)
     - 0.00
     - 6.0 at FF (flow, after 2,504 hold buffers)
     - not routed
     - not routed
     - 55.6%
     - not measured
     - ``clock_gating.rst`` (a delay line's read clock at 436 ps)
   * - record_1_2a
     - 2
     - GDS, whole sign-off with --record (SIGNOFF FAIL: rebuilt only)
     - 66,798
     - 30,717
     - +39.3
     - 0.00
     - +6.3 at FF
     - 0
     - 0
     - 55.1%
     - 8.3%
     - ``clock_gating.rst`` (0eb8fdf; the views of 1.1 were still committed)
   * - record_1_2
     - 2
     - GDS, whole sign-off with --record (SIGNOFF PASS)
     - 66,798
     - 30,717
     - +39.3
     - 0.00
     - +6.3 at FF
     - 0
     - 0
     - 55.1%
     - 8.3%
     - ``excerpts/signoff_7f984ea.txt``, in ``release_1_2.rst``
   * - release_1_2
     - 2
     - GDS, whole sign-off with --release (SIGNOFF PASS), hand-off
     - 66,798
     - 30,717
     - +39.3
     - 0.00
     - +6.3 at FF
     - 0
     - 0
     - 55.1%
     - 8.3%
     - ``release_1_2.rst`` (3cee54a, the layout of 7f984ea built again)
   * - eco_trial_1
     - 2
     - ECO stage on the routed 1.2 layout, to GDS (flow only)
     - 66,858
     - 30,717
     - +39.1 (flow)
     - 0.00
     - -20.5 at FF before the stage's hold round (flow), at the scan input
       of an added flop
     - 0
     - 0
     - 55.1%
     - 8.3%
     - ``eco_clip_monitor.rst``
   * - eco_1_3
     - 2
     - ECO stage, GDS, whole sign-off of the ECO configuration (FAIL:
       gatesim, record)
     - 66,857
     - 30,717
     - +39.3
     - 0.00
     - +6.3 at FF
     - 0
     - 0
     - 55.1%
     - 8.3%
     - ``eco_clip_monitor.rst`` (fe3d78c)
   * - record_1_3
     - 2
     - both levels: GDS, ECO, whole sign-offs with --record (SIGNOFF PASS
       at both)
     - 66,857
     - 30,717
     - +39.3
     - 0.00
     - +6.3 at FF
     - 0
     - 0
     - 55.1%
     - 8.3%
     - ``release_1_3.rst`` (19daafb)
   * - release_1_3
     - 2
     - both levels: GDS, ECO, whole sign-offs with --release (SIGNOFF PASS
       at both), hand-off of both
     - 66,857
     - 30,717
     - +39.3
     - 0.00
     - +6.3 at FF
     - 0
     - 0
     - 55.1%
     - 8.3%
     - ``release_1_3.rst`` (f2a73a3)
   * - t4_first
     - 4 (``req_engine_t4``)
     - detailed placement, in the estimate's outline
     - 69,950
     - 32,896
     - -111.7
     - -0.41
     - not measured
     - not routed
     - not routed
     - 54.1%
     - not measured
     - ``derivative_t4.rst``
   * - t4_first_route
     - 4
     - global route (flow only)
     - not measured
     - 32,896
     - +35.8 (flow)
     - 0.00
     - +6.3 at FF (flow)
     - 0
     - not routed
     - not measured
     - not measured
     - ``derivative_t4.rst``
   * - t4_476
     - 4
     - GDS, own checks (outline of 476 rows)
     - 72,368
     - 33,035
     - +41.8 (flow)
     - 0.00
     - +6.5 at FF (flow)
     - 0
     - 0 (router)
     - 54.2% placed
     - 5.9% placed
     - ``derivative_t4.rst``
   * - t4_scan_pins
     - 4
     - GDS, own checks, views, whole sign-off (FAIL: rebuilt, record)
     - 72,579
     - 32,896
     - +41.9
     - 0.00
     - +6.1 at FF
     - 0
     - 0
     - 55.4%
     - 9.2%
     - ``derivative_t4.rst`` (layout of d33bc1a)
   * - record_1_4
     - 2 and 4
     - three levels: GDS, ECO, derivative, whole sign-offs with --record
       (SIGNOFF PASS at all three)
     - 66,798; 66,857; 72,579
     - 30,717; 30,717; 32,896
     - +39.3; +39.3; +41.9
     - 0.00
     - +6.3; +6.3; +6.1 at FF
     - 0
     - 0
     - 55.1%; 55.1%; 55.4%
     - 8.3%; 8.3%; 9.2%
     - ``release_1_4.rst`` (a7883e7)
   * - release_1_4
     - 2 and 4
     - three levels, whole sign-offs with --release (SIGNOFF PASS at all
       three, nothing open), then the hand-off views
     - 66,798; 66,857; 72,579
     - 30,717; 30,717; 32,896
     - +39.3; +39.3; +41.9
     - 0.00
     - +6.3; +6.3; +6.1 at FF
     - 0
     - 0
     - 55.1%; 55.1%; 55.4%
     - 8.3%; 8.3%; 9.2%
     - ``release_1_4.rst`` (0b1133f)
   * - eco_set_applied
     - 4
     - metal-only ECO of the routed 1.4 database through 16 spare cells, to
       GDS; whole sign-off with --record (SIGNOFF PASS, 30 passed)
     - 72,579 (none added)
     - 32,896
     - +41.9
     - 0.00
     - +6.1 at FF
     - 0
     - 0
     - 55.4%
     - 9.2%
     - ``eco_set_applied.rst`` (0ae18e0)
   * - release_1_5
     - 2 and 4
     - four levels, whole sign-offs with --release (SIGNOFF PASS at all
       four, nothing open), then the hand-off views
     - 66,798; 66,857; 72,579; 72,579
     - 30,717; 30,717; 32,896; 32,896
     - +39.3; +39.3; +41.9; +41.9
     - 0.00
     - +6.3; +6.3; +6.1; +6.1 at FF
     - 0
     - 0
     - 55.1%; 55.1%; 55.4%; 55.4%
     - 8.3%; 8.3%; 9.2%; 9.2%
     - ``release_1_5.rst`` (9b93f78)
   * - grade_1100_first
     - 4
     - detailed placement at 909 ps
     - 71,505
     - 32,896
     - -80.2 (flow, ``scan_en`` free); -70.7 (functional constraints)
     - -24.62
     - not timed
     - not routed
     - not routed
     - not measured
     - 7.8%
     - ``speed_grade_1100.rst`` (3bca05a)
   * - grade_1100
     - 4
     - routed at 909 ps, whole sign-off (30 passed, the record missing),
       then the record run
     - 74,596
     - 32,896
     - +35.8
     - 0.00
     - +5.7 at FF
     - 0
     - 0
     - 56.2%
     - 14.5%
     - ``speed_grade_1100.rst`` (629853b)
   * - release_1_6
     - 2 and 4
     - five levels, whole sign-offs with --release (SIGNOFF PASS at all
       five, nothing open), then the hand-off views
     - 66,798; 66,857; 72,579; 72,579; 74,596
     - 30,717; 30,717; 32,896; 32,896; 32,896
     - +39.3; +39.3; +41.9; +41.9; +35.8
     - 0.00
     - +6.3; +6.3; +6.1; +6.1; +5.7 at FF
     - 0
     - 0
     - 55.1%; 55.1%; 55.4%; 55.4%; 56.2%
     - 8.3%; 8.3%; 9.2%; 9.2%; 14.5%
     - ``release_1_6.rst`` (6d806a3)
   * - clock_sinks
     - 2 and 4
     - the clock tree check over every clock pin on the five layouts of
       1.6, then whole sign-offs of five levels with --release on af8c3a8
       (SIGNOFF PASS at all five, nothing open) and the hand-off views
     - 66,798; 66,857; 72,579; 72,579; 74,596
     - 30,717; 30,717; 32,896; 32,896; 32,896
     - +39.3; +39.3; +41.9; +41.9; +35.8
     - 0.00
     - +6.3; +6.3; +6.1; +6.1; +5.7 at FF
     - 0
     - 0
     - 55.1%; 55.1%; 55.4%; 55.4%; 56.2%
     - 8.3%; 8.3%; 9.2%; 9.2%; 14.5%
     - ``clock_sinks.rst`` (af8c3a8)
