Hand-off of release 1.2
=======================

``make handoff`` in the checkout of the release 1.2 run (commit cb09e25),
after that run's ``make signoff``, on the databases that run built; the
manifest checked each stage against its inputs. It notes the checkout as
not clean: the sign-off runs had recorded their figures in
runs/signoff.csv.

.. code-block:: text

   manifest: commit cb09e2585761, tree dirty: yes (1 paths), stages checked: yes
   manifest: acl_slice.lef ok (0.1 MB, acl_slice-views 02820a3285f7, 274.32 x 248.16 um, 454 pins, 0.0 s)
   manifest: acl_slice_fast.lib ok (1.3 MB, acl_slice-views 02820a3285f7, 0.77 V, 0 C, 0.0 s)
   manifest: acl_slice_slow.lib ok (1.3 MB, acl_slice-views 02820a3285f7, 0.63 V, 100 C, 0.0 s)
   manifest: acl_slice_typical.lib ok (1.3 MB, acl_slice-views 02820a3285f7, 0.70 V, 25 C, 0.0 s)
   manifest: acl_slice.v ok (5.6 MB, acl_slice-final d11fa95177a3, 0.0 s)
   manifest: acl_slice_func_fast.sdc ok (0.2 MB, handoff-acl_slice-func-fast-sdc ba8573424905, 902 port delays from a resolved reference pin, 0.0 s)
   manifest: acl_slice_func_slow.sdc ok (0.2 MB, handoff-acl_slice-func-slow-sdc 9277693b3cff, 902 port delays from a resolved reference pin, 0.0 s)
   manifest: acl_slice_func_typical.sdc ok (0.2 MB, handoff-acl_slice-func-typical-sdc d14c64a19658, 902 port delays from a resolved reference pin, 0.0 s)
   manifest: acl_slice_shift_fast.sdc ok (0.2 MB, handoff-acl_slice-shift-fast-sdc 631221a0c7e6, 902 port delays from a resolved reference pin, 0.0 s)
   manifest: acl_slice_shift_slow.sdc ok (0.2 MB, handoff-acl_slice-shift-slow-sdc 310e499cea09, 902 port delays from a resolved reference pin, 0.0 s)
   manifest: acl_slice_shift_typical.sdc ok (0.2 MB, handoff-acl_slice-shift-typical-sdc 29d4921be9c0, 902 port delays from a resolved reference pin, 0.0 s)
   manifest: acl_slice_func.sdc ok (0.0 MB, checkout, 0.0 s)
   manifest: acl_slice_shift.sdc ok (0.0 MB, checkout, 0.0 s)
   manifest: acl_slice_fast.spef ok (141.6 MB, handoff-acl_slice-fast-spef 4d4484ea310b, 0.3 s)
   manifest: acl_slice_slow.spef ok (141.6 MB, handoff-acl_slice-slow-spef 540adf907108, 0.3 s)
   manifest: acl_slice_typical.spef ok (141.6 MB, handoff-acl_slice-typical-spef 60226e913042, 0.3 s)
   manifest: goldfield_acl.gds ok (158.8 MB, goldfield_acl-final ad6399ad20f7, 8 x acl_slice, as routed, 5.9 s)
   manifest: goldfield_acl.lef ok (0.5 MB, handoff-goldfield_acl-slow-view e2fa63f789cf, 1143.288 x 553.77 um, 372 pins, 0.0 s)
   manifest: goldfield_acl_fast.lib ok (1.0 MB, handoff-goldfield_acl-fast-view 608f1f16f993, 0.77 V, 0 C, 0.0 s)
   manifest: goldfield_acl_slow.lib ok (1.0 MB, handoff-goldfield_acl-slow-view e2fa63f789cf, 0.63 V, 100 C, 0.0 s)
   manifest: goldfield_acl_typical.lib ok (1.0 MB, handoff-goldfield_acl-typical-view 0b7ea6510540, 0.70 V, 25 C, 0.0 s)
   manifest: goldfield_acl.v ok (2.0 MB, goldfield_acl-final ad6399ad20f7, 0.0 s)
   manifest: goldfield_acl_func_fast.sdc ok (0.2 MB, handoff-goldfield_acl-func-fast-sdc a692a4e1ef58, 734 port delays from a resolved reference pin, 0.0 s)
   manifest: goldfield_acl_func_slow.sdc ok (0.2 MB, handoff-goldfield_acl-func-slow-sdc ceea70bdc258, 734 port delays from a resolved reference pin, 0.0 s)
   manifest: goldfield_acl_func_typical.sdc ok (0.2 MB, handoff-goldfield_acl-func-typical-sdc 8885d13f0192, 734 port delays from a resolved reference pin, 0.0 s)
   manifest: goldfield_acl_shift_fast.sdc ok (0.2 MB, handoff-goldfield_acl-shift-fast-sdc 4a95fafae767, 734 port delays from a resolved reference pin, 0.0 s)
   manifest: goldfield_acl_shift_slow.sdc ok (0.2 MB, handoff-goldfield_acl-shift-slow-sdc 6864439ce22f, 734 port delays from a resolved reference pin, 0.0 s)
   manifest: goldfield_acl_shift_typical.sdc ok (0.2 MB, handoff-goldfield_acl-shift-typical-sdc 17f0a4653b77, 734 port delays from a resolved reference pin, 0.0 s)
   manifest: goldfield_acl_func.sdc ok (0.0 MB, checkout, 0.0 s)
   manifest: goldfield_acl_shift.sdc ok (0.0 MB, checkout, 0.0 s)
   manifest: goldfield_acl_fast.spef ok (90.0 MB, handoff-goldfield_acl-fast-spef d39017ee65de, 0.2 s)
   manifest: goldfield_acl_slow.spef ok (90.0 MB, handoff-goldfield_acl-slow-spef cb462af1983f, 0.2 s)
   manifest: goldfield_acl_typical.spef ok (90.0 MB, handoff-goldfield_acl-typical-spef 018d8aab0102, 0.2 s)
   manifest: 33 views, 870.9 MB, written to build/handoff/manifest.csv in 7.5 s
