CI 11
=====

Why CI failed once on b34a107
-----------------------------

CI on commit b34a107 (documents and run records after ``ci-10``) failed its function step after
736 s, while every check of every run in it passed: the step's make ended with an error and no
``FAIL`` line. The same commit passed 10 of 10 in a fresh clone here (1,056 s, 01:45 to 02:03
UTC), so the fault came and went.

The cause was in the make files, not in a check. The function step makes release 1.2's patched RTL
copies once, and then runs five sign-off runs side by side; but three of those runs still called
``make eco-sources`` of their own at the same moment. Each such make wrote the copies' content
stamp to one shared temporary file (``build/eco/sources.sha.new``), compared it with the stamp and
moved or removed it. Two makes at once read each other's half-written sums, so one of them found
the stamp changed and deleted and copied the patched RTL again under the benches that were reading
it, or failed to move or remove a file that the other had taken. ``ci-10`` had already moved the
first making of the copies ahead of the runs, but left these calls in place.

Thirty rounds of three concurrent ``make eco-sources`` in a fresh clone of b34a107 failed 28 times
(``mv: cannot stat 'build/eco/sources.sha.new'``, a stamp found changed, a patch found already
applied)::

    for i in $(seq 1 30); do
        for j in 1 2 3; do make --no-print-directory eco-sources > /tmp/race.$j.log 2>&1 & done; wait
        ... count logs with Error, cannot or changed ...
    done

Commit 9708584 makes two changes in ``tools/``:

- A content stamp writes its sums to a file named with its make's process number, so no make reads
  another's file; the stamp's content and the rule that a stage reruns only on new content are
  unchanged. The same thirty rounds then gave no failure and no changed stamp.
- The function step's runs of release 1.2, the grade and the spare levels take the patched copies
  and the grade's faults as prerequisites within the one make that runs them side by side, so no
  make of a run makes them again.

CI on 9708584
-------------

The whole CI ran from a fresh clone of commit 9708584 with an empty ``HOME``, four threads a step,
from 02:02 to 02:21 UTC; its first minute overlapped the end of the run on b34a107 above. Every
step passed, in 1,106 s:

=============  ======  =====
Step           Result  Time
=============  ======  =====
tools          PASS    1 s
function       PASS    736 s
place-tile     PASS    52 s
place-top      PASS    75 s
placed-checks  PASS    47 s
equivalence    PASS    5 s
early-tile     PASS    28 s
early-top      PASS    23 s
targets        PASS    10 s
bad-inputs     PASS    129 s
=============  ======  =====

The function step's log shows the patched copies made once, before the five runs, and no make
inside them. Its runs' verdicts are those of ``ci-10``.
