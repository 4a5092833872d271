.. ===========================================================================
.. 64_ci.rst : CI from a clean clone with the SPI change
.. ===========================================================================

=================================================
Run 64: ``.ci/run`` from a clean clone of 08d6844
=================================================

``.ci/run`` under ``nice -n 5`` from a clean clone of commit 08d6844, in
a clean environment with an empty home folder, beside the release run of
run 62 and the sign-offs of run 63, from 06:47:55 to 07:18:32: exit 0 in
30 min 37 s. An earlier start of the same check at 04:09 was stopped
after 24 minutes, before its result, when the machine ran short of
memory with three sign-offs beside it (run 63, section 1).

Lines from the log:

.. code-block:: text

   PASS  coverage     5 of 5 items passed, 88 s                  (release 2.1 sources)
   PASS  mutants      2 of 2 items passed, 169 s
   PASS soak link_reset seed 101                                 (32 of 32 soak runs passed)
   80106.0 ns ERROR mbist: STATUS 0a shows BIST done without fail (u_sync_core_status[3],u_sync_core_status[0] late, read 2 of 3)
   429309.0 ns ERROR spi_after_link_reset: 4 of 63 cases missed, first: ID read at +30 ns was ignored (status 00h with zero data), a false success

The last two lines are ``make bench-on-2.0``, which passes only when
both runs fail on the release 2.0 RTL for these causes. The soak runs
include the 63 SPI frames of the ``link_reset`` run at seeds 101 to 108.

The time stays above the aim of about 20 minutes; this run shared the
machine with two sign-offs, and run 57 took 26 min 2 s alone.
