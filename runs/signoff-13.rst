Thirteenth sign-off run (the release tree's lock group)
=======================================================

In run signoff-12 the release tree lay under ``build/``, where the sign-off command found no locked
limits to compare, so releases 1.4 and 1.4.1 were signed off with their lock group N/A. Commit e9a92c3
writes the tree beside the checkout instead, and adds ``tests/release_lock.sh``, which runs the sign-off
command's lock group for ``cowfish_tcu-eco`` and ``cowfish_tcu-overflow`` in that tree and fails unless
each passes. This run is a whole ``make signoff`` with that recipe.

What was run
------------

1. ``tests/release_lock.sh`` on three trees of commit 93ab0c3:

   - the tree as the recipe before e9a92c3 writes it (a clone of commit 2e9c7b2 beside the checkout,
     ``make build/release-1.4.1/commit``), where the lock group of that clone's own configuration
     passed 2 of 2;
   - the tree as e9a92c3 writes it, beside the working checkout;
   - a copy of that tree in a scratch folder beside a copy of the locked files, once as copied and once
     with one limit changed (``cells`` from 62000 to 62001).

2. A whole ``make signoff`` on a clean clone of commit 47374b9 with an empty ``build/``, which wrote the
   release tree beside the clone: main's layout from the RTL through the sign-off command, the own
   checks and tests, then ``tests/release_lock.sh`` and the release part. No ``--record``: the figures in
   ``runs/signoff.csv`` stay those of signoff-12.

The lock test
-------------

On the tree under ``build/`` it failed: for each configuration the sign-off command found no locked
files beside the tree, gave ``N/A lock`` with nothing compared, and the test reported ``FAIL:
cowfish_tcu-eco: lock n/a`` and ``FAIL: cowfish_tcu-overflow: lock n/a``, then::

   RELEASE LOCK TEST FAILED: 2 of 2

On the tree beside the checkout it passed, in 1.6 s::

   cowfish_tcu-eco: lock passed: 0 of 1 locked files are missing or changed
   cowfish_tcu-overflow: lock passed: 0 of 1 locked files are missing or changed
   RELEASE LOCK TEST PASSED: 2 configurations

In the scratch folder it passed in the same words with the locked files as copied, and failed with one
limit changed::

   FAIL: cowfish_tcu-eco: lock fail: 1 of 1 locked files are missing or changed: signoff/cowfish_tcu.limits.toml
   FAIL: cowfish_tcu-overflow: lock fail: 1 of 1 locked files are missing or changed: signoff/cowfish_tcu.limits.toml
   RELEASE LOCK TEST FAILED: 2 of 2

The whole make signoff
----------------------

It took 2 h 14 min of wall time (``make signoff`` under ``time``: 2:13:32, 329% CPU): main's layout and
its sign-off run 23 min, main's own checks and tests 20 min, and the release part 1 h 30 min, by the
times of the files each wrote. Main's part::

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS cowfish_tcu: 31 passed; not applicable: frozen, rebuilt, levels

Main's 21 figures that ``runs/signoff.csv`` records are those of signoff-12. The own checks and tests
gave what signoff-12 gave: every one passed but ``make check-tree`` (SRAM clocks 0.422 to 0.787 ns
ahead of the mean, against 0.45 to 0.75 ns), and ``make port-inputs`` failed on 279 sequencer inputs,
recorded. The stop-latency bench's compile, about an hour in signoff-12, fell within those 20 min.

Then the release tree, beside the clone as ``s13-release-1.4.1``::

   tests/release_lock.sh /work/s13-release-1.4.1 || echo release-lock >> build/flow/signoff_failed.txt
   cowfish_tcu-eco: lock passed: 0 of 1 locked files are missing or changed
   cowfish_tcu-overflow: lock passed: 0 of 1 locked files are missing or changed
   RELEASE LOCK TEST PASSED: 2 configurations

Release 1.3 was rebuilt from the RTL with the taped-out checksum (d2876848...a008), release 1.4 with
0851a3c7...e471 and release 1.4.1 with 5cad8dde...b2bc. The sign-off command in that tree::

   PASS  lock         1 of 1 items passed, 0 s
   SIGNOFF PASS cowfish_tcu-eco: 32 passed; not applicable: rebuilt, levels

   PASS  lock         1 of 1 items passed, 0 s
   SIGNOFF PASS cowfish_tcu-overflow: 32 passed; not applicable: rebuilt, levels

Every own check and test of both releases passed (the overflow ECO's tapped nets, the stop-latency test
and the capture reset test included), and ``make port-inputs`` failed on 281 of 281, recorded as in
release 1.3. The target ended::

   sign-off OPEN: every failure is an open item of signoff/pending: check-tree

Not run
-------

- ``signoff run --release``, ``make handoff`` and ``make handoff-timing`` on main's layout.
- ``make handoff`` at 93ab0c3 in this run; signoff-11 ran it.
