.. ===========================================================================
.. 60_ci.rst : CI from a clean clone on the present machine
.. ===========================================================================

=================================================
Run 60: ``.ci/run`` from a clean clone of e258823
=================================================

``.ci/run`` under ``nice -n 10`` from a clean clone of commit e258823,
in a clean environment with an empty home folder, beside the sign-off of
release 2.1 in run 58 and the release run of run 59, from 01:50 to 02:17:
exit 0 in 26 min 49 s. Run 57 took 26 min 2 s on the earlier machine.
