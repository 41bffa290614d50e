Port rules of the partition's sign-off configurations
=====================================================

The sign-off command binds, for each port and key, the first ``[[timing.port]]`` rule whose
name and mode match. In release 1.0 the configurations of ``dpa_panel`` and ``dpa_panel_eco``
listed the rule for every port in func ahead of the ``scan_in*`` and ``scan_out*`` rules, so
those two never bound, and the ``scan_en`` rule had no ``modes``, so in shift the enable took
its func budget of zero in place of the shift budget of 5.5 ns. The patched partition's
configuration also lacked the ``scan_out*`` rule. Commit 4ca6313 puts ``scan_en`` (func only),
``scan_in*`` and ``scan_out*`` first, then the rules for every port in func and in shift, and
gives both configurations the same rules. The budgets are unchanged (floorplan document).

Each configuration passes ``signoff run ... --only sdc -v`` with the rules in the new order
(20 of 20 items, 753 s and 768 s, working build of commit e68a4df's layouts):

::

  pass input_delay/func: holds at 3 corners
  pass output_delay/func: holds at 3 corners
  pass input_delay/shift: holds at 3 corners
  pass unmatched: 0 tighter limits bind nothing

The verbose report gives one line per mode and kind, not per port, so the binding was shown
with a bad input. Scratch copies of ``signoff/dpa_panel.toml`` had the scan rules tightened past
what the SDC gives (``scan_in*`` to 0.70 ns, ``scan_out*`` to 0.71 ns, against 0.6599 and
0.6328 in the SDC), once in the new order and once in the order of release 1.0:

======================  =========================================================================
order                   ``--only sdc -v`` on the tightened copy
======================  =========================================================================
new (commit 4ca6313)    FAIL, input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more:
                        [0, 0.6599] ns ... (max at least 0.7); output_delay/func: scan_out[0],
                        scan_out[1], scan_out[2] and 5 more: [0, 0.6328] ns ... (max at least 0.71)
release 1.0             PASS, 20 of 20: the tightened rules bind no port
======================  =========================================================================

So the scan rules bind in func only in the new order. For ``scan_en`` the binding follows from
the rule itself: with ``modes = ["func"]`` it matches nothing in shift, where the enable falls to
the rule for every port (5.5 ns, against the SDC's 5,500 ps there). No bad input was run for the
enable in shift.
