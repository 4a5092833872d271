.. ===========================================================================
.. 59_r21_release_started.rst : release run of release 2.1, not finished
.. ===========================================================================

==============================================================
Run 59: ``make release`` of 2.1 from a clean clone, unfinished
==============================================================

A clean clone of commit e258823, in a clean environment with an empty
home folder, built the release 2.0 database and the change of release
2.1 with ``make eco`` (01:17 to 01:32, exit 0), and ``make release`` then
started the sign-off at the release bars at 01:41, beside the project
checks of run 58 and a CI run (run 60). The run was ended by the end of
the session before its verdict, so release 2.1 has no release run and
its hand-off views at revision 04h were neither written nor checked.
The checks that had passed when it was ended:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 169 s
   PASS  equiv        6 of 6 items passed, 1351 s
   PASS  crossings    12 of 12 items passed, 2130 s
   PASS  slack        63 of 63 items passed, 2983 s
   PASS  electrical   28 of 28 items passed, 2982 s
   PASS  lvs          25 of 25 items passed, 3219 s
   PASS  bench        16 of 16 items passed, 3638 s
   PASS  sdc          33 of 33 items passed, 3700 s
   PASS  drc          3 of 3 items passed, 3943 s

The record that it compares is run 55's, which differs from run 58's in
the power estimate alone (126.235 against 126.236 mW, within the 2%).
