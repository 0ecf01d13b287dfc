..
   ===========================================================================
   r20_release.rst : first release run of release 1.5, from a fresh clone
   ===========================================================================

==========================================================
Run 20: release run of release 1.5, part B's views stale
==========================================================

1. Run
======

Run 20 was the release run of release 1.5 from a fresh clone of commit
6eff903, placed beside the lock, with an empty build folder. ``make
signoff`` built the base layout of release 1.2, the ECO of release 1.3 on
it, the portrait with its spare islands (part A) and the metal-only ECO on
part A (part B), each to GDS and views, and ran the complete sign-off
command in all eight configurations, four at a time on 3 cores each. It
stopped before the own checks, since two configurations failed.

2. Sign-off
===========

Six configurations gave SIGNOFF PASS: ``fuzhou_mmse`` and
``fuzhou_mmse_g1100`` (31 checks), ``fuzhou_mmse_eco1`` and
``fuzhou_mmse_eco1_g1100`` (31), and ``fuzhou_mmse_portrait`` and
``fuzhou_mmse_portrait_g1100`` (31, their planted faults caught). Both
part B configurations passed 31 checks and failed ``rebuilt``:

    fail views/portrait_eco2/fuzhou_mmse_portrait_eco2_ss.lib: 1 entries differ
    from build/fuzhou_mmse_portrait_eco2/views/fuzhou_mmse_portrait_eco2_ss.lib

The committed Liberty files of part B were those of the first ECO database,
made on run 18b's layout with fixed islands. Part B's view rule runs the
portrait's rules with the ECO's database marked as old, so that they never
make it again, and on the working build those rules then kept the views
that existed, older than the database; run 19's own check of the views
compared two stale files and passed. The clean build of run 20 wrote views
of the real database, whose output transition index differs (314.5 against
319.5 ps at SS). Commit 3b2b214 makes every view of part B again, behind a
stamp, whenever its database is new, and commits the views of run 20's
build, which the working build then equalled.

3. Rebuilt databases
====================

The routed DEF files of the base (sha256 105a3b9b...) and of the ECO of
release 1.3 (66811f2f...) equal those of run 17. Part A's routed DEF
(36771934...) and GDS (92810c6a...) equal the checksums that
``tests/frozen/part_a_routed.sha256`` holds, and part B's routed DEF
(78e5d59c...) and GDS (63b06ccc...) equal those of run 19.
