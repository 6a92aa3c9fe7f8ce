Run r14: make signoff with release 1.2 (in progress)
====================================================

r14 is ``make signoff`` from a fresh clone at commit 1bbb5d4 with an empty
build folder (``/var/cache/ovar_dlr/build_r14``), started at 23:16. It is
the first run whose command also builds release 1.2 and ends with the
release runs and the views check at a top. 1bbb5d4 held the 1.0 and 1.1
flow as in r13, with only the comment on the decap cells in
``flow/config.mk`` changed, a synthesis input, which is why the run began
there and the 1.2 work went on beside it.

Both 1.0 layouts reached GDS at 03:40, 4 h 24 min after the start, beside
the 1.2 stage runs s1 to s5. At the start of the views stage the run was
stopped by hand and started again in a fresh clone at commit 86e9235 with
the same build folder. Before the second start, every file hash in the
stamps was checked against the new clone, and all matched, so every stage
up to GDS was kept.

The 1.0 narrow sign-off stage of the second start was stopped by the
kernel's memory killer at 04:17, while a view extraction and two spare ECO
stage runs shared the machine::

    flow/stage.sh: line 40: 12312 Killed                  "$@"
    stage signoff-narrow: failed

The stage has no stamp, so a resumed ``make signoff`` runs it again. At
the time of this record the 1.0 base sign-off was still running. The run
dies with the session, and is to be resumed by ``make signoff`` in a fresh
clone at a later commit with the same build folder. Its 1.2 stages will
then run again in any case, because the spare scripts have changed since
86e9235.
