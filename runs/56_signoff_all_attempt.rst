.. ===========================================================================
.. 56_signoff_all_attempt.rst : make signoff of every release, stopped
.. ===========================================================================

===================================================================
Run 56: make signoff of every release, stopped for memory and time
===================================================================

``make -k -j2 signoff`` from a clean clone of commit 752324d, in a clean
environment with an empty home folder, started at 09:36 beside the
sign-off of release 2.1 in the working tree (run 55). Make took the
chains of releases 1.2 and 2.0 first. Both flows ran from their commits
to the final database and GDS, and both GDS are the released ones byte
for byte:

.. code-block:: text

   b91fc84697207a17d456c2b630a3c9ae177e5c427d0225de5a55f8cecb0082da  r20/build/esino_iommu_c/final.gds
   ea486459c1a91a8ceeb9d5b9660149e16757942b70b1524b30e1a589a419b415  r12/build/esino_iommu_r12/final.gds

Both sign-offs then ran beside run 55, three in all, and at 09:55 the
machine had 2,201 MiB of its 48,330 MiB left, with the two sign-offs of
this run holding about 20 GB in their routing and DRC checks. The run was
stopped at 09:57 and then ended, so that run 55 could finish; neither
sign-off of this run reached a verdict, and the chains of releases 2.1,
1.1 and 1.0 did not start.

On this machine the compiler takes about 20 minutes for the chip bench,
so each sign-off of a release takes well over an hour, and the five
sign-offs of ``make signoff`` at two at a time take longer than this
session left. The form of ``make signoff`` with every release has
therefore not run in one invocation. What ran of it: release 2.1 in run
55, and releases 2.0 and 1.2 up to their GDS here. The last sign-offs of
releases 2.0, 1.2, 1.1 and 1.0 from their commits are runs 48 and 50, 41
and 49.
