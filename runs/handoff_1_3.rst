Hand-off of release 1.3
=======================

``make handoff`` in the checkout of the release 1.3 run (commit d5fff38),
after that run's ``make signoff``, on the databases that run built; the
manifest checked each stage against its inputs. It took 287 s. It notes
the checkout as not clean: the sign-off runs had recorded their figures in
runs/signoff.csv.

.. code-block:: text

   manifest: commit d5fff389d9de, tree dirty: yes (1 paths), stages checked: yes
   manifest: acl_slice.lef ok (0.1 MB, acl_slice-views f8b9cbd7c871, 274.32 x 248.16 um, 454 pins, 0.0 s)
   manifest: acl_slice_fast.lib ok (1.3 MB, acl_slice-views f8b9cbd7c871, 0.77 V, 0 C, 0.0 s)
   manifest: acl_slice_slow.lib ok (1.3 MB, acl_slice-views f8b9cbd7c871, 0.63 V, 100 C, 0.0 s)
   manifest: acl_slice_typical.lib ok (1.3 MB, acl_slice-views f8b9cbd7c871, 0.70 V, 25 C, 0.0 s)
   manifest: acl_slice.v ok (5.6 MB, acl_slice-final 47b24edf7fe4, 0.0 s)
   manifest: acl_slice_func_fast.sdc ok (0.2 MB, handoff-acl_slice-func-fast-sdc 4b4b93f0b5f4, 902 port delays from a resolved reference pin, 0.0 s)
   manifest: acl_slice_func_slow.sdc ok (0.2 MB, handoff-acl_slice-func-slow-sdc 888314d5b0bf, 902 port delays from a resolved reference pin, 0.0 s)
   manifest: acl_slice_func_typical.sdc ok (0.2 MB, handoff-acl_slice-func-typical-sdc ec3e8de37401, 902 port delays from a resolved reference pin, 0.0 s)
   manifest: acl_slice_shift_fast.sdc ok (0.2 MB, handoff-acl_slice-shift-fast-sdc a6322757ccf6, 902 port delays from a resolved reference pin, 0.0 s)
   manifest: acl_slice_shift_slow.sdc ok (0.2 MB, handoff-acl_slice-shift-slow-sdc 6d39b839ee18, 902 port delays from a resolved reference pin, 0.0 s)
   manifest: acl_slice_shift_typical.sdc ok (0.2 MB, handoff-acl_slice-shift-typical-sdc 211dd2247fda, 902 port delays from a resolved reference pin, 0.0 s)
   manifest: acl_slice_func.sdc ok (0.0 MB, checkout, 0.0 s)
   manifest: acl_slice_shift.sdc ok (0.0 MB, checkout, 0.0 s)
   manifest: acl_slice_fast.spef ok (141.6 MB, handoff-acl_slice-fast-spef 1855bc4b2c26, 0.3 s)
   manifest: acl_slice_slow.spef ok (141.6 MB, handoff-acl_slice-slow-spef 0820e3e6c684, 0.3 s)
   manifest: acl_slice_typical.spef ok (141.6 MB, handoff-acl_slice-typical-spef ab98d077945f, 0.3 s)
   manifest: goldfield_acl.gds ok (157.8 MB, goldfield_acl-final b1aa4fc0fe2f, 8 x acl_slice, as routed, 6.7 s)
   manifest: goldfield_acl.lef ok (0.5 MB, handoff-goldfield_acl-slow-view eb7386cf9ce8, 1143.288 x 553.77 um, 372 pins, 0.0 s)
   manifest: goldfield_acl_fast.lib ok (1.0 MB, handoff-goldfield_acl-fast-view 08f112695980, 0.77 V, 0 C, 0.0 s)
   manifest: goldfield_acl_slow.lib ok (1.0 MB, handoff-goldfield_acl-slow-view eb7386cf9ce8, 0.63 V, 100 C, 0.0 s)
   manifest: goldfield_acl_typical.lib ok (1.0 MB, handoff-goldfield_acl-typical-view 889241336fd6, 0.70 V, 25 C, 0.0 s)
   manifest: goldfield_acl.v ok (1.8 MB, goldfield_acl-final b1aa4fc0fe2f, 0.0 s)
   manifest: goldfield_acl_func_fast.sdc ok (0.2 MB, handoff-goldfield_acl-func-fast-sdc 364a659c7a4d, 734 port delays from a resolved reference pin, 0.0 s)
   manifest: goldfield_acl_func_slow.sdc ok (0.2 MB, handoff-goldfield_acl-func-slow-sdc 9b59f224832a, 734 port delays from a resolved reference pin, 0.0 s)
   manifest: goldfield_acl_func_typical.sdc ok (0.2 MB, handoff-goldfield_acl-func-typical-sdc c3c9a7048f62, 734 port delays from a resolved reference pin, 0.0 s)
   manifest: goldfield_acl_shift_fast.sdc ok (0.2 MB, handoff-goldfield_acl-shift-fast-sdc d9d1585142d7, 734 port delays from a resolved reference pin, 0.0 s)
   manifest: goldfield_acl_shift_slow.sdc ok (0.2 MB, handoff-goldfield_acl-shift-slow-sdc 369c8e41a849, 734 port delays from a resolved reference pin, 0.0 s)
   manifest: goldfield_acl_shift_typical.sdc ok (0.2 MB, handoff-goldfield_acl-shift-typical-sdc 1c3ba3a8f8ec, 734 port delays from a resolved reference pin, 0.0 s)
   manifest: goldfield_acl_func.sdc ok (0.0 MB, checkout, 0.0 s)
   manifest: goldfield_acl_shift.sdc ok (0.0 MB, checkout, 0.0 s)
   manifest: goldfield_acl_fast.spef ok (89.1 MB, handoff-goldfield_acl-fast-spef a532f5408d5b, 0.2 s)
   manifest: goldfield_acl_slow.spef ok (89.1 MB, handoff-goldfield_acl-slow-spef 7aaa8b386ccf, 0.2 s)
   manifest: goldfield_acl_typical.spef ok (89.1 MB, handoff-goldfield_acl-typical-spef 6b27bcab4609, 0.2 s)
   manifest: 33 views, 867.1 MB, written to /work/rel13/build/handoff/manifest.csv in 8.2 s
