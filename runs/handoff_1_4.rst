Hand-off of release 1.4
=======================

``make handoff`` in the checkout of the release 1.4 run (commit 8c3d831),
after that run's ``make signoff`` and own checks, on the databases that
run built; the manifest checked each stage against its inputs. It took
283 s, with a CI run of the same commit beside it. It notes the checkout
as not clean: the sign-off runs had recorded their figures in
runs/signoff.csv, and ``make picture`` had drawn the layout picture
again.

.. code-block:: text

   manifest: commit 8c3d8318cb0b, tree dirty: yes (2 paths), stages checked: yes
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
   manifest: acl_slice_slow.spef ok (141.6 MB, handoff-acl_slice-slow-spef 540adf907108, 0.4 s)
   manifest: acl_slice_typical.spef ok (141.6 MB, handoff-acl_slice-typical-spef 60226e913042, 0.3 s)
   manifest: goldfield_acl.gds ok (160.5 MB, goldfield_acl-final 9748963809c8, 8 x acl_slice, as routed, 5.5 s)
   manifest: goldfield_acl.lef ok (0.5 MB, handoff-goldfield_acl-slow-view 089c5884b380, 1143.288 x 553.77 um, 372 pins, 0.0 s)
   manifest: goldfield_acl_fast.lib ok (1.0 MB, handoff-goldfield_acl-fast-view 9aef4997e6dc, 0.77 V, 0 C, 0.0 s)
   manifest: goldfield_acl_slow.lib ok (1.0 MB, handoff-goldfield_acl-slow-view 089c5884b380, 0.63 V, 100 C, 0.0 s)
   manifest: goldfield_acl_typical.lib ok (1.0 MB, handoff-goldfield_acl-typical-view a4762f0c5b76, 0.70 V, 25 C, 0.0 s)
   manifest: goldfield_acl.v ok (1.8 MB, goldfield_acl-final 9748963809c8, 0.0 s)
   manifest: goldfield_acl_func_fast.sdc ok (0.2 MB, handoff-goldfield_acl-func-fast-sdc ef46b3f134d6, 734 port delays from a resolved reference pin, 0.0 s)
   manifest: goldfield_acl_func_slow.sdc ok (0.2 MB, handoff-goldfield_acl-func-slow-sdc 4c87e3ca0d27, 734 port delays from a resolved reference pin, 0.0 s)
   manifest: goldfield_acl_func_typical.sdc ok (0.2 MB, handoff-goldfield_acl-func-typical-sdc 5546e4562a19, 734 port delays from a resolved reference pin, 0.0 s)
   manifest: goldfield_acl_shift_fast.sdc ok (0.2 MB, handoff-goldfield_acl-shift-fast-sdc 5f4a016b37b1, 734 port delays from a resolved reference pin, 0.0 s)
   manifest: goldfield_acl_shift_slow.sdc ok (0.2 MB, handoff-goldfield_acl-shift-slow-sdc d759d34438ba, 734 port delays from a resolved reference pin, 0.0 s)
   manifest: goldfield_acl_shift_typical.sdc ok (0.2 MB, handoff-goldfield_acl-shift-typical-sdc 806c573e5e10, 734 port delays from a resolved reference pin, 0.0 s)
   manifest: goldfield_acl_func.sdc ok (0.0 MB, checkout, 0.0 s)
   manifest: goldfield_acl_shift.sdc ok (0.0 MB, checkout, 0.0 s)
   manifest: goldfield_acl_fast.spef ok (90.1 MB, handoff-goldfield_acl-fast-spef 55b296dfd2b1, 0.2 s)
   manifest: goldfield_acl_slow.spef ok (90.1 MB, handoff-goldfield_acl-slow-spef 36665e56401c, 0.2 s)
   manifest: goldfield_acl_typical.spef ok (90.1 MB, handoff-goldfield_acl-typical-spef faf71c15039f, 0.2 s)
   manifest: 33 views, 872.6 MB, written to /work/rel14/build/handoff/manifest.csv in 7.1 s
