Decoding rules
==============

These rules define the records that the block emits for any stream of beats.
The reference model implements them step by step, and the RTL must give the
same records in the same order. Timing only decides when records leave, never
which records leave.

Detector lattice
----------------

The 112 detectors form 16 rows of 7. Detector ``d`` lies in row ``r = d / 7``
at position ``p = d mod 7``. Its column is ``x = 2p`` in an even row and
``x = 2p - 1`` in an odd row. Two detectors are spatial neighbours when their
rows differ by 1 and their columns differ by 1, so a detector has at most four.
From an even row, position ``p`` links to positions ``p`` (the next-row lower
position) and ``p + 1`` (the next-row higher position) of the next row, where
they exist. From an odd row, position ``p`` links to positions ``p - 1``
(lower) and ``p`` (higher) of the next row.

The spatial separation of two detectors is
``ds = min(15, max(|r1 - r2|, |x1 - x2|))``.

Rounds and defects
------------------

The rounds of an experiment are numbered internally from 0 in the order
accepted. The defect plane of round ``t`` is the XOR of its syndrome with the
previous round's. Round 0 is compared with zeros, or with the reference beat
when ``CTRL.FIRST_REF`` is 1. Planes before round 0 are empty, and a flush
appends two empty planes after the last round.

Local rule engine
-----------------

A defect ``(d, t)`` has up to six neighbours: its spatial neighbours in round
``t`` and the same detector in rounds ``t - 1`` and ``t + 1``. Its count is
the number of its neighbours that are defects. Two neighbouring defects form a
local pair when each has a count of exactly 1. Both are then cancelled. Every
other defect survives and is residual.

A spatial pair is recorded at its member in the lower row, with kind 1 when the
partner is at the next-row lower position and kind 2 when it is at the higher
one. A temporal pair is recorded at its member in the later round, with kind 3.

Round ``t`` is final once round ``t + 2`` is known, so the engine finalizes
round ``t - 2`` when round ``t`` arrives. After a flush's two empty planes the
last round is final too.

Matching
--------

The residual defects enter the matcher in round order, and within a round in
increasing detector order. Each round's marker enters before its defects, and
the marker of round ``t + 1`` enters only after every residual defect of round
``t``, however long those defects wait for their weights.
The matcher has ``SLOTS`` open-defect slots (5 in this block) and keeps for
every non-empty subset ``S`` of slots the least cost ``cost[S]`` of pairing
every member of ``S`` with another member or with its boundary.
``cost[{}]`` is 0.

A defect ``k`` of round ``t`` that arrives while a slot is free takes the
lowest free slot ``s``. Its boundary weight is ``b = bnd[k]`` and its weight to
the defect in an occupied slot ``j`` (of round ``u``, detector ``m``) is
``w[j] = pair[{min(15, t - u), ds(k, m)}]``. Then for every subset ``S`` that
contains ``s``, with ``R = S - {s}``::

    cost[S] = min( b + cost[R],  min over j in R of  w[j] + cost[R - {j}] )

Sums saturate at 1023. The first candidate wins a tie, in the order boundary,
then slot 0, 1, and so on upward. The winner is the subset's back-pointer:
0 for the boundary, ``j + 1`` for slot ``j``. The back-pointers of all subsets
that contain ``s`` are logged under the arrival's step number. Subsets without
``s`` keep their costs.

A defect that arrives while every slot is full is matched to its boundary at
once, with kind 6, and is an escalation event.

Aging
-----

When the marker of round ``t`` reaches the matcher, every open defect of round
``t - 16`` or older ages, oldest first. Rounds up to ``t - 16`` are then aged.
To age defect ``a``, the matcher traces the optimum of the set ``F`` of
occupied slots. It takes the newest member ``n`` of ``F``, reads the
back-pointer of ``F`` from the step of ``n``'s arrival, and removes ``n`` and
its partner from ``F``. It repeats this until ``a`` is ``n`` or ``n``'s
partner. Only ``a`` and its partner leave their slots. With a slot partner
``c``, the pair is reported at ``c`` (the newer member) with kind 4, and
``BACK`` is ``c``'s round minus ``a``'s. With the boundary, ``a`` is reported
with kind 5. Defects that the trace passed stay open.

Residual queue pressure
-----------------------

Let ``U`` be the number of residual defects of rounds that have not yet aged
and that have reached the matcher, forced ones included. Before the matcher
takes a defect, while ``U`` is 192 or more, the oldest round that has not
aged ages at once: its open defects age oldest first as above, and the round
counts as aged. Each such round is an escalation event, also when it holds no
open defect.

``U`` counts only defects that the matcher has taken, so it follows from the
beats alone. Entries of rounds that have aged but wait for ``cor_ready`` are
not in ``U``. When such entries fill the queue memory, compaction stalls until
records leave, and the stall reaches ``syn_ready`` through the local rule
engine and ingress. No round ages early because of it. With 12 residual defects in every round, ``U`` reaches
at most 191 before a defect is taken, so that load never ages a round early.

Flush
-----

At a flush the matcher takes the last rounds' markers and defects, then ages
every open defect oldest first, and every held round counts as aged. The
aging at a flush is no escalation.

Commit
------

A round is emitted after it has aged. Its records are its local pairs and its
residual defects' results, merged in increasing detector order.
