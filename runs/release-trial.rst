Release trial: signoff run --release on the A0 slice
====================================================

Before release 1.0, ``signoff run signoff/rsc_slice.toml -D variant=a0 --release -j 4`` ran once on the slice of
run clean-signoff1 at commit ``4aff07d`` (08:17 to 08:38 UTC on 2026-12-24, beside the clean run clean-signoff2), to
learn what the release run adds and whether anything in the tree would stop it. It is not the release run.

Result
------

Every check passed but one::

   FAIL  record       21 of 22 items passed, 0 s
           fail timed_endpoints: 32873, recorded as 26576 (within 532)
   SIGNOFF FAIL rsc_slice-a0 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The shift mode now times ``scan_en`` (commit ``3cf5a78``), so 6,297 more SE pins are timed endpoints, and the record
of ``runs/signoff.csv`` still held the count from before. The plain sign-off stages of ``make signoff`` would have
failed alike. ``signoff run CONFIG -D variant=V --only timing --record`` on each level and revision renewed the
counts (commit ``c9965e8``): slice 32,873, top 25,064. Every slack equalled its record.

What the release run showed
---------------------------

The checks and their items were those of a plain run. The figures were those of the record but for the count
above. The notes that bear on a release:

- The DRC deck ran on 36 of the slice's 176 windows (``--seed`` draws others); earlier plain runs drew 39 of 192
  on the slice and 313 of 1,564 on the top.
- No ``[[fault]]`` is listed, so the faults check is not applicable.
- ASAP7 has no LVS deck: the GDS's metal and vias are traced to the cells' pins, and no device is extracted.
- The memories are black boxes taken as their LEF pins, and their power and timing are estimates from typical-only
  views.
- The mutant check lists slice survivor 30 (root gate enabled while ``wait_count`` is 0), which ``make
  check-root-gate`` kills outside sign-off (record "Mutant survivors").

Not run: the release run of the top and of B0, which wait for the sign-off stages of run clean-signoff2.
