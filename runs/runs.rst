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

