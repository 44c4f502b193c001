Hand-off of release 1.0
=======================

``make handoff`` in the checkout of the release run (commit 8fef3b5,
after ``make signoff``), on the databases that run built. The manifest
notes that the checkout was not clean: the release run's recorded
figures (runs/signoff.csv) and the pending list with the 'tool:' row of
the drop check stood changed in it.

.. code-block:: text

   manifest: commit 8fef3b521e45, tree dirty: yes (2 paths), stages checked: yes
   manifest: acl_slice.lef ok (0.1 MB, acl_slice-views 5eb814996df2, 274.32 x 248.16 um, 454 pins, 0.0 s)
   manifest: acl_slice_fast.lib ok (1.3 MB, acl_slice-views 5eb814996df2, 0.77 V, 0 C, 0.0 s)
   manifest: acl_slice_slow.lib ok (1.3 MB, acl_slice-views 5eb814996df2, 0.63 V, 100 C, 0.0 s)
   manifest: acl_slice_typical.lib ok (1.3 MB, acl_slice-views 5eb814996df2, 0.70 V, 25 C, 0.0 s)
   manifest: acl_slice.v ok (5.5 MB, acl_slice-final 2855b1e5655e, 0.0 s)
   manifest: acl_slice_func_fast.sdc ok (0.2 MB, handoff-acl_slice-func-fast-sdc f2d4cb98c6ac, 902 port delays from a resolved reference pin, 0.0 s)
   manifest: acl_slice_func_slow.sdc ok (0.2 MB, handoff-acl_slice-func-slow-sdc 231dc3adce05, 902 port delays from a resolved reference pin, 0.0 s)
   manifest: acl_slice_func_typical.sdc ok (0.2 MB, handoff-acl_slice-func-typical-sdc dc15ddfe2bd6, 902 port delays from a resolved reference pin, 0.0 s)
   manifest: acl_slice_shift_fast.sdc ok (0.2 MB, handoff-acl_slice-shift-fast-sdc b73eace73c51, 902 port delays from a resolved reference pin, 0.0 s)
   manifest: acl_slice_shift_slow.sdc ok (0.2 MB, handoff-acl_slice-shift-slow-sdc f185d82f946c, 902 port delays from a resolved reference pin, 0.0 s)
   manifest: acl_slice_shift_typical.sdc ok (0.2 MB, handoff-acl_slice-shift-typical-sdc 3cde84a6c625, 902 port delays from a resolved reference pin, 0.0 s)
   manifest: acl_slice_func.sdc ok (0.0 MB, checkout, 0.0 s)
   manifest: acl_slice_shift.sdc ok (0.0 MB, checkout, 0.0 s)
   manifest: acl_slice_fast.spef ok (141.2 MB, handoff-acl_slice-fast-spef 8566de5c1549, 0.3 s)
   manifest: acl_slice_slow.spef ok (141.2 MB, handoff-acl_slice-slow-spef 82a5a428729b, 0.3 s)
   manifest: acl_slice_typical.spef ok (141.2 MB, handoff-acl_slice-typical-spef 5817ba8aa1cf, 0.3 s)
   manifest: goldfield_acl.gds ok (157.4 MB, goldfield_acl-final 26b3226af7b3, 8 x acl_slice, as routed, 7.1 s)
   manifest: goldfield_acl.lef ok (0.5 MB, handoff-goldfield_acl-slow-view ab200243d4d0, 1143.288 x 553.77 um, 372 pins, 0.0 s)
   manifest: goldfield_acl_fast.lib ok (1.0 MB, handoff-goldfield_acl-fast-view a1b7034a4c79, 0.77 V, 0 C, 0.0 s)
   manifest: goldfield_acl_slow.lib ok (1.0 MB, handoff-goldfield_acl-slow-view ab200243d4d0, 0.63 V, 100 C, 0.0 s)
   manifest: goldfield_acl_typical.lib ok (1.0 MB, handoff-goldfield_acl-typical-view 6a3360387eec, 0.70 V, 25 C, 0.0 s)
   manifest: goldfield_acl.v ok (1.9 MB, goldfield_acl-final 26b3226af7b3, 0.0 s)
   manifest: goldfield_acl_func_fast.sdc ok (0.2 MB, handoff-goldfield_acl-func-fast-sdc 618a63ed6722, 734 port delays from a resolved reference pin, 0.0 s)
   manifest: goldfield_acl_func_slow.sdc ok (0.2 MB, handoff-goldfield_acl-func-slow-sdc 95dd4fe5f06d, 734 port delays from a resolved reference pin, 0.0 s)
   manifest: goldfield_acl_func_typical.sdc ok (0.2 MB, handoff-goldfield_acl-func-typical-sdc b6287f664b17, 734 port delays from a resolved reference pin, 0.0 s)
   manifest: goldfield_acl_shift_fast.sdc ok (0.2 MB, handoff-goldfield_acl-shift-fast-sdc db3c7706f8d4, 734 port delays from a resolved reference pin, 0.0 s)
   manifest: goldfield_acl_shift_slow.sdc ok (0.2 MB, handoff-goldfield_acl-shift-slow-sdc b8fc3ab0d1e7, 734 port delays from a resolved reference pin, 0.0 s)
   manifest: goldfield_acl_shift_typical.sdc ok (0.2 MB, handoff-goldfield_acl-shift-typical-sdc d5b647ec7726, 734 port delays from a resolved reference pin, 0.0 s)
   manifest: goldfield_acl_func.sdc ok (0.0 MB, checkout, 0.0 s)
   manifest: goldfield_acl_shift.sdc ok (0.0 MB, checkout, 0.0 s)
   manifest: goldfield_acl_fast.spef ok (91.5 MB, handoff-goldfield_acl-fast-spef 45b777bf1d38, 0.2 s)
   manifest: goldfield_acl_slow.spef ok (91.5 MB, handoff-goldfield_acl-slow-spef 692901749f55, 0.2 s)
   manifest: goldfield_acl_typical.spef ok (91.5 MB, handoff-goldfield_acl-typical-spef 9930bd246620, 0.2 s)
   manifest: 33 views, 872.7 MB, written to build/handoff/manifest.csv in 8.6 s

The resolved constraints are new in this release. The manifest refuses a
file that still calls the sign-off command's helper, and one whose port
delays name no reference pin; the check was run on the committed SDC, on
a resolved file with its reference pins cut out, and on the resolved file
itself:

.. code-block:: text

   committed SDC -> refused: still calls the helper
   resolved, reference pins cut -> refused: no port delay from a reference pin
   resolved -> 734 port delays from a resolved reference pin
