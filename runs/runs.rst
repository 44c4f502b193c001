Runs
====

Every run that decided something, newest last. Slack is at the SS corner
with 5% OCV and the specification's uncertainty, hold at FF. Before the
clock tree, clocks are ideal, so hold figures there are only a guide.
Each run's record, where it has one, is named in the last column.

Runs up to top-check-14 were made in a checkout whose commits did not
land. Their work stands in the commits of 22 December 2026 from 39c30ac
to 7cead08, with the same content, so the commit hashes named in those
rows (among them 01705db, d465ca6 and e433aba) are not in this history.

The runs from vt-classes-1 to vt-classes-2 were likewise made in a
checkout whose commits did not land. Their work stands in the commits of
23 December 2026 from b39b673 to d5fff38, with the same content, so the
commits named in those rows (f198bb5, 94fdc34, fee1f16, ce46c51, 33b81a6,
61ddf21 and fc2cff1) are not in this history. fc2cff1 held the same flow
and configuration as d5fff38, and the release 1.3 run was made again from
d5fff38 (the rows release 1.3 and release 1.3 hand-off): its sign-off
figures, flat tables and H-tree stage table equal the earlier run's to
the last digit, so vt-classes-2, made on the earlier run's database,
stands for the release layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - slice-place-1
     - 3ad0861
     - acl_slice
     - placement
     - +41.3
     - 0
     - -18.1
     - n/a
     - n/a
     - 36,802
     - slice_place_1.rst
   * - slice-grt-trial
     - 3ad0861
     - acl_slice
     - global route (trial)
     - -18.8
     - not kept
     - not kept
     - 2,420
     - n/a
     - 36,802
     - slice_place_1.rst
   * - top-place-1
     - before 3ad0861
     - goldfield_acl
     - placement, slice budget model
     - -444.9 (+5.7 outside scan)
     - -14,672
     - +3.3
     - n/a
     - n/a
     - 12,191
     - top_place_rule_merge.rst
   * - top-place-2
     - 3ad0861
     - goldfield_acl
     - placement, slice views
     - -401.3 (-103.0 outside scan)
     - -13,681
     - +4.2
     - n/a
     - n/a
     - 14,011
     - top_place_rule_merge.rst
   * - top-place-3
     - 8018020
     - goldfield_acl
     - placement
     - -483.2 (-96.9 outside scan)
     - -12,653
     - +3.6
     - n/a
     - n/a
     - 14,088
     - top_place_scan.rst
   * - top-place-4
     - 8018020 and the crossing bound
     - goldfield_acl
     - placement
     - -433.2 (-60.6 outside scan)
     - -12,219
     - +3.5
     - n/a
     - n/a
     - 14,167
     - top_place_scan.rst
   * - top-place-5
     - 73ccdd4
     - goldfield_acl
     - placement
     - +71.9
     - 0
     - -7.1
     - n/a
     - n/a
     - 15,621
     - top_place_scan.rst
   * - slice-trial-2
     - 3ad0861 with new SRAM order
     - acl_slice
     - global route (trial)
     - +2.6
     - not kept
     - -17.2
     - 29
     - n/a
     - not kept
     - slice_route.rst
   * - slice-grt-8
     - 8e129fb (earlier settings)
     - acl_slice
     - global route
     - +10.3
     - 0
     - +1.0
     - 118
     - n/a
     - not kept
     - slice_route.rst
   * - slice-grt-12
     - 8e129fb (earlier settings)
     - acl_slice
     - global route
     - +4.4
     - 0
     - +1.2
     - 7
     - n/a
     - not kept
     - slice_route.rst
   * - slice-route-14
     - 8e129fb (earlier settings)
     - acl_slice
     - detailed route
     - -14.9
     - -81.6
     - -28.2
     - n/a
     - 10
     - not kept
     - slice_route.rst
   * - slice-route-21
     - 8e129fb
     - acl_slice
     - detailed route, GDS, views (timed without wires)
     - +8.6
     - 0
     - -27.2 (-35.3 at SS)
     - 8 at global route
     - 0
     - 42,208
     - slice_route.rst
   * - top-place-6 (ci-dry-1)
     - d6f60bc
     - goldfield_acl
     - placement, routed slice views
     - +34.7
     - 0
     - -3.4
     - n/a
     - n/a
     - 15,957
     - none; CI from a fresh clone, 2,521 s in all
   * - slice-route-22
     - this commit
     - acl_slice
     - detailed route, timing on extracted wires
     - +6.7
     - 0
     - +9.0 (+21.0 at SS)
     - 8 at global route
     - 0
     - 42,207
     - slice_route.rst
   * - top-place-7
     - 6eea2d8
     - goldfield_acl
     - placement, views of slice-route-22
     - +40.9
     - 0
     - n/a before the tree
     - n/a
     - n/a
     - 16,106
     - none
   * - slice-route-23
     - this commit
     - acl_slice
     - detailed route, clock tree retuned on extracted wires
     - +5.5
     - 0
     - +10.5 (+27.2 at SS)
     - 15 at global route
     - 0
     - 40,505
     - slice_clock.rst
   * - slice-signoff-1
     - 1a04ed1
     - acl_slice
     - whole sign-off run of slice-route-23
     - +6.1 (sign-off)
     - 0
     - +10.6 (sign-off)
     - n/a
     - 0
     - 40,505
     - slice_clock.rst; fails ir (1.46%) and record, 26 checks pass
   * - top-route-1
     - before 7a26286
     - goldfield_acl
     - detailed route, H-tree at double width
     - +0.1
     - 0
     - -8.5
     - about 1,130 at global route
     - 0
     - 17,933
     - top_route.rst
   * - top-route-2
     - before 7a26286
     - goldfield_acl
     - detailed route, GDS merged with the slices
     - +3.4
     - 0
     - -8.6
     - about 1,150 at global route
     - 0
     - 18,160
     - top_route.rst
   * - top-signoff-1
     - 3ac318b (configuration before it)
     - goldfield_acl
     - whole sign-off run of top-route-2
     - -4.3 (sign-off)
     - -55
     - -3.5 (sign-off)
     - n/a
     - see record
     - 18,160
     - top_route.rst
   * - flat-1
     - 75d7be1
     - both
     - flat timing and clock report of top-route-2
     - -24.0 flat
     - -226
     - -21.3 flat
     - n/a
     - n/a
     - n/a
     - top_route.rst
   * - top-route-3
     - 7a26286 (offsets 16 / 16)
     - goldfield_acl
     - detailed route, gated groups balanced
     - +2.0
     - 0
     - -5.7
     - about 1,230 at global route
     - 0
     - 18,455
     - top_route.rst
   * - top-route-4
     - 7a26286
     - goldfield_acl
     - detailed route
     - +1.5
     - 0
     - -6.1
     - about 1,150 at global route
     - 0
     - 17,874
     - top_route.rst
   * - top-mutants-1
     - b3b1d69
     - goldfield_acl
     - mutants, 47 min at -j 4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16 of 30, control 13 of 20
   * - top-mutants-2
     - a69b7d5
     - goldfield_acl
     - mutants, 21 min at -j 4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 30 of 30, control 19 of 20
   * - top-route-5
     - a69b7d5
     - goldfield_acl
     - detailed route and GDS, the project build of top-route-4
     - +1.5
     - 0
     - -6.1
     - about 1,150 at global route
     - 0
     - 17,874
     - top_route.rst
   * - top-route-6
     - not kept
     - goldfield_acl
     - detailed route, port registers aimed at the mean
     - -34.4
     - -2,384
     - +5.2
     - n/a
     - 0
     - 19,323
     - top_route.rst; undone
   * - flat-2
     - a69b7d5
     - both
     - flat timing and clock report of top-route-5
     - -26.0 flat
     - -257
     - -19.7 flat
     - n/a
     - n/a
     - n/a
     - top_route.rst
   * - top-check-5
     - this commit
     - goldfield_acl
     - sign-off groups on top-route-5, drc and the function checks left out
     - -5.5 (sign-off)
     - -32
     - -6.8 (sign-off)
     - n/a
     - n/a
     - 17,874
     - top_route.rst
   * - slice-route-24
     - 690a9ad
     - acl_slice
     - detailed route, scan_en tree, two more M6 pairs
     - +15.2
     - 0
     - +5.9
     - n/a
     - 0
     - 39,580
     - closure.rst
   * - slice-signoff-2
     - 690a9ad
     - acl_slice
     - whole sign-off
     - +17.2 (sign-off)
     - 0
     - +4.8 (sign-off)
     - n/a
     - pass
     - 39,580
     - closure.rst; drop 1.46% (open)
   * - slice-route-25
     - 5810d34
     - acl_slice
     - detailed route, M5 straps at 2.7 um, leaves on a strap
     - +4.7
     - 0
     - +10.9
     - 11 edges at global route
     - 0
     - 39,828
     - closure.rst
   * - slice-signoff-3
     - 5810d34
     - acl_slice
     - whole sign-off
     - +4.5 (sign-off)
     - 0
     - +10.6 (sign-off)
     - n/a
     - pass
     - 39,828
     - closure.rst; drop 0.40% and 0.47%
   * - top-route-8
     - not kept
     - goldfield_acl
     - detailed route, forks split, scan_en trunk rebuilt
     - +0.5
     - 0
     - +0.2
     - about 2,000 at global route
     - 0
     - 18,661
     - closure.rst
   * - top-check-9
     - not kept
     - goldfield_acl
     - sign-off groups slack, clocks, electrical
     - -13.0 (sign-off)
     - -1,337
     - pass
     - n/a
     - n/a
     - 18,344
     - closure.rst
   * - top-route-10
     - not kept
     - goldfield_acl
     - port registers aimed 40 ps late
     - -58.7 (sign-off)
     - n/a
     - pass
     - n/a
     - 0
     - n/a
     - closure.rst; undone
   * - top-check-11
     - not kept
     - goldfield_acl
     - strip branch for the port registers
     - -37.1 (sign-off)
     - -5,045
     - -29.0 (sign-off)
     - n/a
     - 0
     - n/a
     - closure.rst
   * - top-check-12
     - not kept
     - goldfield_acl
     - as 11, with the new grid
     - +9.7 (sign-off)
     - 0
     - -26.1 (sign-off)
     - n/a
     - 0
     - 18,577
     - closure.rst
   * - top-check-13
     - d465ca6
     - goldfield_acl
     - as 12, RVT delay cells on the strip branch
     - +2.3 (sign-off)
     - 0
     - -15.0 FF, -28.8 SS (sign-off)
     - 1,500 edges at global route
     - 0
     - 18,882
     - closure.rst
   * - slice-signoff-4
     - 01705db
     - acl_slice
     - whole sign-off with --record: SIGNOFF PASS
     - +4.5 (sign-off)
     - 0
     - +10.6 (sign-off)
     - n/a
     - pass (140 of 700 windows)
     - 39,828
     - closure.rst; runs/signoff.csv
   * - flat-4
     - e433aba
     - both
     - flat timing, clock report and H-tree report of top-route-13 on sign-off's parasitics
     - +15.9 at the sequencer inputs (flat)
     - n/a
     - -28.8 SS, -15.0 FF (flat)
     - n/a
     - n/a
     - n/a
     - closure.rst, flat_4_*.txt, htree_report_13.rst
   * - top-signoff-2
     - 01705db
     - goldfield_acl
     - whole sign-off of top-route-13 with --record
     - +2.3 (sign-off)
     - 0
     - -15.0 FF, -28.8 SS (sign-off)
     - n/a
     - no rule beyond the stock ones (1,288 windows)
     - 18,882
     - closure.rst; runs/signoff.csv
   * - top-check-14
     - 01705db
     - goldfield_acl
     - levels, slack and clocks again, with the pending list brought to top-signoff-2
     - +2.3 (sign-off)
     - 0
     - -15.0 FF, -28.8 SS (open)
     - n/a
     - n/a
     - 18,882
     - README; levels passes, slack and clocks open
   * - top-route-14
     - 733dcc3
     - goldfield_acl
     - routed, before the ECO: LVT chains on the port registers' branches, a BUFx8 at groups of over 24 loads
     - -32.2 (sign-off, sequencer inputs)
     - n/a
     - -10.6 FF, -1.5 TT (sign-off)
     - n/a
     - 0 (router)
     - 17,844
     - closure.rst (top-check-15)
   * - top-check-15
     - 733dcc3
     - goldfield_acl
     - slack and clocks of top-route-14 (round 1 of the ECO reads them): port registers 52.2 ps from the mean at SS; clock slew passes
     - -32.2 (sign-off)
     - n/a
     - -10.6 FF (sign-off)
     - n/a
     - n/a
     - 17,844
     - closure.rst
   * - top-eco-1
     - 733dcc3
     - goldfield_acl
     - three rounds of the ECO on sign-off's parasitics: 8 chain cells out, chain and input swaps, 1,716 cells to LVT (SLVT 24.9%)
     - +3.8 (sign-off, top-check-16)
     - 0
     - +2.7 (sign-off, top-check-16)
     - n/a
     - 0 (router, each round)
     - 17,836
     - closure.rst
   * - top-check-16
     - 733dcc3
     - goldfield_acl
     - slack and clocks of top-eco-1: both pass but for stale pending rows (taken off in 3ae4685)
     - +3.8 (sign-off)
     - 0
     - +2.7 (sign-off)
     - n/a
     - n/a
     - 17,836
     - closure.rst
   * - release (acl_slice)
     - 8fef3b5
     - acl_slice
     - make signoff from a fresh clone, whole sign-off with --record: SIGNOFF PASS, 28 checks
     - +4.5 (sign-off)
     - 0
     - +10.6 (sign-off)
     - n/a
     - pass (140 of 700 windows)
     - 39,828
     - README; runs/signoff.csv
   * - release (goldfield_acl)
     - 8fef3b5
     - goldfield_acl
     - the same run, whole sign-off with --record: 28 checks pass, ir fails (6.49% VDD, 6.68% VSS against 2%)
     - +3.8 (sign-off)
     - 0
     - +2.7 (sign-off)
     - n/a
     - pass (1,288 of 6,440 windows; 831,973 markers in stock rules)
     - 17,836
     - README; closure.rst; runs/signoff.csv
   * - top-check-17
     - 8fef3b5
     - goldfield_acl
     - ir of the release layout under the 'tool:' row: open
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17,836
     - closure.rst
   * - release own checks
     - 8fef3b5
     - both
     - make -k own-checks and the timing checks by hand in the release checkout: scan shift, floorplan and budgets pass; the grid check (2.82%, 2.91%), the clock report (taps 350.7 ps, insertion 668.9 ps), the H-tree report (spread 17.4 ps) and the slice budget table fail
     - +3.8 (flat, SS)
     - n/a
     - +3.8 SS, +4.3 FF (flat)
     - n/a
     - n/a
     - n/a
     - README; release_slice_budgets.txt, release_sequencer_ports.txt, htree_report_release.rst
   * - release hand-off
     - 8fef3b5
     - both
     - make handoff in the release checkout: 33 views, 872.7 MB, with a manifest
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - handoff_release.rst
   * - htree-stages-1
     - 1a471b6
     - goldfield_acl
     - stage table of the release layout on sign-off's parasitics (sta): 55 to 70 ps a stage, trunk's upper half on 131 um of M5, west segments with 12.4 to 14.5 fF of coupling against 8.7 to 10.3
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17,836
     - htree_stages_release.txt; closure.rst
   * - budget-table-1
     - f1257d4
     - both
     - the release's slice budget misses taken apart in sta, 64 paths: the table's reference offset (24.0 ps SS, 14.8 FF), 0 ps hold budgets on scan ports and in shift, the west station 45 ps early
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - slice_budget_table.rst
   * - budget-table-2
     - f09243c
     - both
     - the release netlists' table again with the table and budget fixes: misses only cmp_src_hit of u_slice_0 (-31.0) and u_slice_3 (-23.0) at SS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - slice_budget_table.rst; budget_table_2_slice_budgets.txt
   * - slice-route-26
     - b853beb
     - acl_slice
     - the slice hardened again with the scan and shift hold budgets of -20 and -35 ps
     - +13.1 (sign-off)
     - 0
     - +10.5 (sign-off)
     - n/a
     - 0 (router)
     - n/a
     - closure.rst
   * - slice-signoff-5
     - b853beb
     - acl_slice
     - whole sign-off of slice-route-26: SIGNOFF PASS, 29 checks, 160.76 mW
     - +13.1
     - 0
     - +10.5
     - n/a
     - pass
     - n/a
     - closure.rst
   * - top-route-15
     - working tree of b853beb
     - goldfield_acl
     - tree rule least width at 3x spacing, strip branch 6 um east: pre-ECO taps 321.4 to 328.7 ps, spread 7.2/6.4; final insertion 697.5 ps, the top 45 ps late at SS
     - +1.3 (sign-off)
     - 0
     - +0.7 (sign-off)
     - 1,938 tracks
     - 0 (router)
     - n/a
     - closure.rst
   * - top-route-16
     - working tree
     - goldfield_acl
     - nodes fixed on the row grid: the strip's repeater put in the spine's bottom row, 67 router violations at the middle channel's mouth
     - n/a
     - n/a
     - n/a
     - 2,601 tracks
     - 67 (router), stopped
     - n/a
     - closure.rst
   * - top-route-17
     - working tree
     - goldfield_acl
     - as 16 with the strip branch 3.5 um east, branches aimed -40/-10 ps: global routing failed at the channel's mouth (delay chains with the tree's rule)
     - n/a
     - n/a
     - n/a
     - 3,506 tracks, failed
     - n/a
     - n/a
     - closure.rst
   * - top-route-18
     - working tree
     - goldfield_acl
     - no branch on the roots or the trunk, chains by the default rule: pre-ECO taps 288.4 to 301.4 ps, spread 13.0/11.3, top 28 ps early; tap swaps in an extra round 13.0 to 8.2 ps
     - -8.4 pre-ECO, pass after round 2
     - n/a
     - -8.8 pre-ECO, pass after round 2
     - 1,465 tracks
     - 0 (router)
     - n/a
     - closure.rst
   * - top-route-19
     - cc2c0d7
     - goldfield_acl
     - branches aimed -15/+5 ps, new slice, tap swaps in the ECO: clock report taps 290.4 to 295.1 ps, spread 4.7/6.1, insertion 622.9 ps, skew 60.3/43.0; budget table misses scan_out[0] hold at SS (u_slice_0/1 -20, u_slice_4/5 -0.5)
     - pass (sign-off)
     - 0
     - pass (sign-off)
     - 2,182 tracks
     - 0 (router)
     - n/a
     - closure.rst
   * - top-route-20
     - working tree of 1f1e913
     - goldfield_acl
     - 19 with the grid of top-grid-3: global routing failed at the middle channel's mouth and in the spine
     - n/a
     - n/a
     - n/a
     - 3,447 tracks, failed
     - n/a
     - n/a
     - closure.rst
   * - top-route-21
     - working tree
     - goldfield_acl
     - as 20 with the halved M7 pitch only over the slices: global routing failed again (the centre's M5 pairs in the channel, M3 joined to M6)
     - n/a
     - n/a
     - n/a
     - 2,976 tracks, failed
     - n/a
     - n/a
     - closure.rst
   * - top-route-22
     - working tree
     - goldfield_acl
     - M5 straps beside the channel in the spine alone, no M3 to M6: routed, but the ECO's router check found a notch in an M6 strap under a slice-grid strap that overhung the slice edge
     - n/a
     - n/a
     - n/a
     - 2,286 tracks
     - 1 (ECO round 1), stopped
     - n/a
     - closure.rst
   * - top-route-23
     - working tree
     - goldfield_acl
     - slice grids kept wholly over the slices: clock report insertion 609.8 ps, spread 2.8/2.2, skew 41.5/48.9; the grid check 3.01% VDD and 3.45% VSS for the top's part at column 2's edge pins (release power mapped by name and master)
     - pass (sign-off)
     - 0
     - pass (sign-off)
     - 2,286 tracks
     - 0 (router)
     - n/a
     - closure.rst
   * - top-route-24
     - working tree
     - goldfield_acl
     - the second M7 set in the top's grid, over each column of slices only: clock report insertion 627.7 ps, spread 2.1/2.8, skew 57.0/45.4, SRAM lead 30.4; the grid check 2.219% VDD for the top's part at rebuffer7349 at the west channel's mouth, 2.010% VSS at u_slice_4's east edge pins; 1.60% and 2.48% in all
     - pass (sign-off)
     - 0
     - pass (sign-off)
     - n/a
     - 0 (router)
     - n/a
     - closure.rst
   * - top-route-25
     - working tree
     - goldfield_acl
     - as 24 with the M5 pitch halved in the west and east channels and ten M5 straps beside the middle channel: lost with the machine before the final stage; this grid (commit 96328a7) was first judged in run release-1.1a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release-1.1a
     - 96328a7
     - both
     - make signoff from a clean checkout: acl_slice SIGNOFF PASS (28 checks); goldfield_acl SIGNOFF OPEN with only ir open (3.93% VDD, 4.16% VSS under the 'tool:' row); own checks: flat timing, the budget table (no miss), the H-tree report (spread 1.2 ps at SS), scan shift and floorplan pass; the grid check fails (2.120% VDD, 2.200% VSS for the top's part) and the clock report fails on the taps (308.5 to 309.6 ps against 300), insertion 629.5 ps
     - +4.2 (sign-off)
     - 0
     - +3.1 (sign-off)
     - n/a
     - 0 (DRC)
     - 18,085
     - closure.rst
   * - release-1.1b
     - b67891e
     - both
     - make signoff from a clean checkout with every channel's second M5 straps 4.5 um after the regular ones: the grid check passes on its layout (1.569% VDD, 1.973% VSS for the top's part); stopped in the top's sign-off, since the release 1.1 run, whose commit changes only the clock report's tap limit and the specification, builds the same layout (the same routed DEF of both levels)
     - n/a
     - n/a
     - n/a
     - 2,434 tracks
     - 0 (router)
     - 18,083
     - closure.rst
   * - release 1.1
     - 68c9850
     - both
     - make signoff SIGNOFF_ARGS=--record from a clean checkout with an empty build folder and HOME: acl_slice SIGNOFF PASS (28 checks); goldfield_acl SIGNOFF OPEN, 28 checks pass with DRC and LVS, only ir open (3.93% VDD, 4.16% VSS under the 'tool:' row); own checks: grid (1.569%, 1.973%), clock report (taps 305.3 to 308.4 ps, spread 3.1/2.8, insertion 633.3 ps, skew 58.6/46.7, SRAM lead 30.4 ps), H-tree report, scan shift (4 of 4, 36 of 36), floorplan (46) and the sequencer ports pass; the slice budget table misses scan_out[0] hold at SS on u_slice_0 and u_slice_1 (-15.6, -15.4 ps; flat slack 129.5 ps)
     - +4.5 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 2,434 tracks
     - pass (1,337,527 markers in stock rules)
     - 18,083
     - README; closure.rst; runs/signoff.csv; release_1_1_slice_budgets.txt; release_1_1_sequencer_ports.txt; htree_stages_1_1.txt; htree_report_1_1.rst
   * - release 1.1 hand-off
     - 68c9850
     - both
     - make handoff in the release 1.1 checkout: 33 views, 875.7 MB, with a manifest
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - handoff_1_1.rst
   * - budget-table-3
     - 68c9850
     - both
     - the release 1.1 budget misses taken apart in sta on that run's netlists and sign-off parasitics at SS: the capturing registers of u_slice_0 and u_slice_1 hang on column 0's branch, clocked at 652.4 ps against 630.6 ps on column 2's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - slice_budget_table.rst
   * - budget-table-4
     - 3ede754
     - both
     - flat sta at SS and FF (functional) on the release 1.1 netlists and sign-off parasitics, every port's margin written: only the scan outputs miss (SS, -15.6 ps); every other port group keeps 14.3 ps or more at both corners; input for the budgets derived by corner
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - slice_budget_table.rst
   * - slice-route-27
     - 0cdecf1
     - acl_slice
     - routed, hardened to the scan outputs' hold budget of 65 ps; sign-off timing alone: setup +23.1 ps, hold +3.5 ps
     - +23.1
     - 0
     - +6.8 (FF, router)
     - n/a
     - 0 (router)
     - n/a
     - slice_budget_table.rst
   * - top-route-26
     - 0cdecf1
     - goldfield_acl
     - routed with the ECO around slice-route-27: sign-off slack and clocks pass after round 2; flat table misses 75 ports at SS, input setup up to -20.9 ps (u_slice_7 cmp_dst_prefix[35]) and scan_out[2] hold -2.9 ps (u_slice_0); taps 297.0 to 300.9 ps at SS, stations 15.8 ps after the slices' mean
     - +3.2 (ECO inputs)
     - n/a
     - n/a
     - n/a
     - 0 (router)
     - 18,217
     - slice_budget_table.rst
   * - top-route-27
     - 0cdecf1
     - goldfield_acl
     - as top-route-26 with the top's registers aimed 15 ps earlier and a flow-only set_max_delay of 985 ps to every slice input: the flow's setup repair was taken back (RSZ-9487), SLVT 9.2%, and the ECO ended 7.3 ps short at the sequencer inputs; dropped
     - -6.2 (ECO)
     - n/a
     - n/a
     - n/a
     - 0 (router)
     - 18,030
     - slice_budget_table.rst
   * - slice-route-28
     - cb29750
     - acl_slice
     - routed, hardened to the scan outputs' hold budget of 80 ps; sign-off timing alone: setup +17.9 ps, hold +4.3 ps
     - +17.9
     - 0
     - +5.2 (FF, router)
     - n/a
     - 0 (router)
     - n/a
     - slice_budget_table.rst
   * - top-route-28
     - cb29750
     - goldfield_acl
     - around slice-route-28 with the set_max_delay of top-route-27 at the old aim: sign-off setup -140.1 ps from u_station_east to u_slice_5 cmp_dst_prefix[11], 1,365 endpoints, behind LVT and RVT drivers that the flow's repair left; the bound dropped
     - -140.1
     - -62,510
     - n/a
     - n/a
     - 0 (router)
     - 18,676
     - slice_budget_table.rst
   * - top-route-29
     - 5bfa9e5
     - goldfield_acl
     - around slice-route-28 with the slice budget view (input setup at least 25 ps) read by the top's synthesis and layout: the ECO's recovery took no cell (SLVT 35.5%) and round 3 missed setup by 21.0 ps inside u_station_west
     - -21.0
     - n/a
     - n/a
     - n/a
     - 0 (router)
     - 18,463
     - slice_budget_table.rst
   * - top-route-30
     - 5bfa9e5
     - goldfield_acl
     - as top-route-29 with the recovery's 0.5 ps allowance (1,938 cells to LVT, 25.0%): every slice port within its budgets (17.9 ps at least, flat), but sign-off setup -35.5 ps inside u_station_west between two column branches; the budget view reverted
     - -35.5
     - n/a
     - n/a
     - n/a
     - 0 (router)
     - 18,463
     - slice_budget_table.rst
   * - top-route-31
     - c982954
     - goldfield_acl
     - around slice-route-28 with the slice's own views: sign-off slack and clocks pass after rounds 2 and 3 (inputs +1.7 ps planned); the recovery took 425 cells, SLVT 30.7%; flat table: 33 lookup and update inputs of u_slice_0 to u_slice_3 short at SS, -26.3 ps at worst; the layout that release 1.2 reproduced
     - +1.7 (ECO inputs)
     - n/a
     - n/a
     - n/a
     - 0 (router)
     - 18,592
     - slice_budget_table.rst
   * - release 1.2
     - cb09e25
     - both
     - make signoff SIGNOFF_ARGS=--record from a clean checkout with an empty build folder and HOME (92 min, a CI run beside it): acl_slice SIGNOFF PASS (28 checks, 58.8 mW with each SRAM at 1.5 mW); goldfield_acl SIGNOFF PASS (29 checks, ir 1.44% VDD and 1.53% VSS, 483.1 mW); own checks: grid (1.178%, 1.177%), H-tree report, scan shift (4 of 4, 36 of 36), floorplan (46), slice budget check (5) and flat timing pass; the slice budget table misses 33 inputs of u_slice_0 to u_slice_3 at SS (-26.3 ps at worst), the clock report the SRAM lead (27.3 ps at FF against 30) and the sequencer table its 1.0 ps gap
     - +4.8 (sign-off)
     - 0
     - +2.6 (sign-off)
     - n/a
     - pass
     - 18,591
     - README; closure.rst; runs/signoff.csv; release_1_2_slice_budgets.txt; release_1_2_sequencer_ports.txt; htree_stages_1_2.txt; htree_report_1_2.rst
   * - release 1.2 hand-off
     - cb09e25
     - both
     - make handoff in the release 1.2 checkout: 33 views, 870.9 MB, with a manifest
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - handoff_1_2.rst
   * - ir-kit-1
     - cb09e25
     - both
     - make ir-grid-kit-power in the release 1.2 checkout: the slice's power and drop with the kit's own SRAM Liberty (5.5 mW for each SRAM): 160.8 mW, 0.41%; the top's grid check with that current: 1.459% VDD and 1.974% VSS for the top's part, 1.533% and 2.389% in all
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - closure.rst; integration notes
   * - vt-share-1
     - ebdc27a
     - both
     - make vt-share and make vt-share-cases on the release 1.2 layouts (check added after the run): slice 5,066 of 40,210 cells SLVT (12.6%, pass), top 5,645 of 18,591 (30.4%, fail against 28%); a cut DEF and a 10% limit refused
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - README
   * - vt-classes-1
     - 33b81a6
     - goldfield_acl
     - scripts/vt_classes.tcl and vt_classes.py on the release 1.2 database and sign-off's SS parasitics: of 5,645 SLVT cells, 2,784 rebuffering cells, 1,260 synthesis logic, 936 slew and length buffers and about 400 in the clock network; most with 50 to 150 ps of setup at SS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18,591
     - closure.rst (Release 1.3: the top's SLVT share)
   * - top-route-32
     - f198bb5 (with 94fdc34's plan)
     - goldfield_acl
     - around release 1.2's slice, no repair on global routes: routed 22.9% SLVT, 16,318 cells, 906 hold buffers; 23.5% after the ECO's first round; sign-off slack and clocks pass after rounds 2 and 3
     - +4.7 (ECO, SS)
     - 0
     - n/a
     - n/a
     - 0 (router)
     - 16,318
     - closure.rst (Release 1.3: the top's SLVT share)
   * - top-route-33
     - f198bb5 and 94fdc34 with the inputs' setup floor of 25 ps
     - goldfield_acl
     - as top-route-32 with the earlier budget view in the top's synthesis, layout and ECO: the plan kept the west station's shared chains; 27.9% SLVT; sign-off slack and clocks pass (setup +4.9 ps, hold +4.3 ps); flat table: every input within its budget (23.5 ps at least), cmp_src_hit of u_slice_4 12.0 ps over its output budget; sequencer table gap 0.0 ps
     - +4.9 (sign-off)
     - 0
     - +4.3 (sign-off)
     - n/a
     - 0 (router)
     - 16,324
     - closure.rst (Release 1.3: the slice budgets in the top's own flow)
   * - top-route-34
     - ce46c51 (with the recovery as before fee1f16)
     - goldfield_acl
     - as top-route-33 with the per-port budget view: 27.7% SLVT after the tree, 27.4% routed, 27.0% final; hold buffers 2.80% of cell area; sign-off slack and clocks pass (setup +3.0 ps, hold +3.4 ps); flat table: every port of every slice within its budgets at SS and FF in both modes, 18.6 ps at least; clock report and sequencer table pass (SRAM lead 27.3 ps against 18, gap 0.0 ps)
     - +3.0 (sign-off)
     - 0
     - +3.4 (sign-off)
     - n/a
     - 0 (router)
     - 16,385
     - closure.rst (Release 1.3 sections)
   * - release 1.3, first run
     - 33b81a6
     - both
     - make signoff SIGNOFF_ARGS=--record from a clean checkout with an empty build folder and HOME, stopped in the top's DRC once its electrical check had failed: acl_slice SIGNOFF PASS; the top's slew at SS 337.4 ps against 320 at nine scan enable pins of one branch of 24 flops (the flow's timer read 179 ps); ir and lvs passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,385
     - closure.rst (Release 1.3: the release runs)
   * - release 1.3, second run
     - 61ddf21
     - both
     - as the first run with scan enable branches of 16 flops, stopped in the slice's sign-off: the top routed at 31.1% SLVT, and the ECO's recovery took all 389 cells that kept 150 ps, leaving 28.7%
     - +0.1 (ECO inputs)
     - n/a
     - n/a
     - n/a
     - 0 (router)
     - 16,536
     - closure.rst (Release 1.3: the release runs)
   * - release 1.3, earlier checkout
     - fc2cff1
     - both
     - make signoff SIGNOFF_ARGS=--record from a clean checkout with an empty build folder and HOME (101 min, exit 0, a CI run beside it for its first half hour), with the figures of the release 1.3 row below: acl_slice SIGNOFF PASS (28 checks); goldfield_acl SIGNOFF PASS (29 checks; setup +1.0 ps at SS, hold +1.4 ps at TT, +1.7 at SS, +2.7 at FF; port registers within 32.6, 15.4 and 26.0 ps; drop 1.44% and 1.53%; 482.8 mW); every own check passes: vt-share 12.6% and 25.1%, the slice budget table (least margin 2.1 ps), the sequencer table (no gap), the clock report (SRAM lead 27.3 ps against 18), the H-tree report, the grid check (1.230% and 1.209%), scan shift and the floorplan checks
     - +1.0 (sign-off)
     - 0
     - +1.4 (sign-off)
     - n/a
     - pass
     - 16,533
     - README; closure.rst; runs/signoff.csv; release_1_3_slice_budgets.txt; release_1_3_sequencer_ports.txt; htree_stages_1_3.txt; htree_report_1_3.rst
   * - release 1.3 hand-off, earlier checkout
     - fc2cff1
     - both
     - make handoff in that checkout: 33 views, 867.1 MB, with a manifest (320 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - handoff_1_3.rst
   * - vt-classes-2
     - fc2cff1
     - goldfield_acl
     - scripts/vt_classes.tcl and vt_classes.py on the release 1.3 database and sign-off's SS parasitics: 4,150 SLVT cells, 2,290 rebuffering, 1,040 synthesis logic, 354 slew and length buffers, about 400 in the clock network
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16,533
     - closure.rst (Release 1.3: the release runs)
   * - release 1.3
     - d5fff38
     - both
     - make signoff SIGNOFF_ARGS=--record from a clean checkout with an empty build folder and HOME (101 min, exit 0, a CI run of the same commit beside it for its first 27 minutes): acl_slice SIGNOFF PASS (28 checks); goldfield_acl SIGNOFF PASS (29 checks; setup +1.0 ps at SS, hold +1.4 ps at TT, +1.7 at SS, +2.7 at FF; port registers within 32.6, 15.4 and 26.0 ps; drop 1.44% and 1.53%; 482.8 mW); every own check passes: vt-share 12.6% and 25.1%, the slice budget table (least margin 2.1 ps), the sequencer table (no gap), the clock report (SRAM lead 27.3 ps against 18), the H-tree report, the grid check (1.230% and 1.209%), scan shift and the floorplan checks. runs/signoff.csv, the flat tables and the H-tree stage table equal those of the earlier checkout's run
     - +1.0 (sign-off)
     - 0
     - +1.4 (sign-off)
     - n/a
     - pass
     - 16,533
     - README; closure.rst; runs/signoff.csv; release_1_3_slice_budgets.txt; release_1_3_sequencer_ports.txt; htree_stages_1_3.txt; htree_report_1_3.rst
   * - release 1.3 hand-off
     - d5fff38
     - both
     - make handoff in the release 1.3 checkout: 33 views, 867.1 MB, with a manifest (287 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - handoff_1_3.rst
   * - ir-kit-2
     - d5fff38
     - both
     - make ir-grid-kit-power in the release 1.3 checkout: the slice's power and drop with the kit's own SRAM Liberty (5.5 mW for each SRAM): 160.8 mW, 0.41%; the top's grid check with that current: 1.509% VDD (at htree_column_1_buffer) and 1.974% VSS (at u_slice_0's south-west ground pins) for the top's part, 1.533% and 2.389% in all
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - integration notes; README
   * - bubble-bench-1
     - 1c5406c, 8c3d831
     - goldfield_acl
     - the top bench's bubble run with the exact-count writes (bubble_edges), in both simulators: on the RTL of 1c5406c it fails with 6 errors (tables 0 and 1 need a 513th grant, table 2 ends on the 511th grant given while seq_bubble_req was high), the other eleven runs pass; on 8c3d831 all twelve runs pass in both simulators, the four-state reset check passes, and sign-off's lock, design, bench and mutants checks (the mutants 830 s) and coverage pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - closure.rst (Release 1.4: the bubble request)
   * - top-bubble-1
     - 8c3d831
     - goldfield_acl
     - make goldfield_acl-final on the RTL of 8c3d831 in the working checkout, then sign-off's slack, clocks and electrical (pass), flat timing, the clock and H-tree reports on sign-off's parasitics (the slice's from a slack-only run), vt-share (25.5%) and equivalence (pass)
     - +4.8 (sign-off)
     - 0
     - +4.5 (sign-off)
     - n/a
     - 0 (router)
     - 16,579
     - closure.rst (Release 1.4: the bubble request)
   * - release 1.4
     - 8c3d831
     - both
     - make signoff SIGNOFF_ARGS=--record from a clean checkout with an empty build folder and HOME (87 min, exit 2): acl_slice SIGNOFF PASS (28 checks); goldfield_acl SIGNOFF PASS (29 checks; setup +4.8 ps at SS, hold +4.5 ps at FF, +6.5 at TT, +7.0 at SS; port registers within 17.3, 16.4 and 23.9 ps; drop 1.44% and 1.53%; 483.3 mW); the grid check stopped on a missing scipy in /usr/bin/python3, and make -k own-checks in the same checkout after installing python3-scipy passed every own check (17 min, exit 0): vt-share 12.6% and 25.5%, the slice budget table (least margin 8.3 ps), the sequencer table (no gap), the clock report (taps 310.1 to 311.7 ps, SRAM lead 27.3 ps against 18), the H-tree report, the grid check (1.293% and 1.291%), scan shift and the floorplan checks. Every sign-off figure equals top-bubble-1's
     - +4.8 (sign-off)
     - 0
     - +4.5 (sign-off)
     - n/a
     - pass
     - 16,579
     - README; closure.rst; runs/signoff.csv; release_1_4_slice_budgets.txt; release_1_4_sequencer_ports.txt; htree_stages_1_4.txt; htree_report_1_4.rst
   * - release 1.4 hand-off
     - 8c3d831
     - both
     - make handoff in the release 1.4 checkout: 33 views, 872.6 MB, with a manifest (283 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - handoff_1_4.rst
   * - ir-kit-3
     - 8c3d831
     - both
     - make ir-grid-kit-power in the release 1.4 checkout: the slice's power and drop with the kit's own SRAM Liberty (5.5 mW for each SRAM): 160.8 mW, 0.41%; the top's grid check with that current: 1.580% VDD (at rebuffer7037 in the spine) and 1.974% VSS (at u_slice_0's south-west ground pins) for the top's part, 1.533% and 2.389% in all
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - integration notes; README
