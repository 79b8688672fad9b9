bench-2: the bench passes
=========================

Commit ac18a8d, `signoff run signoff/mehsana_l2p.toml --only lock,design,bench -j 4`::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    figures: bench_hit_updates_per_kcycle=1000

Every one of the eleven runs ended in BENCH PASS. The sign-off line of that run was FAIL only because
tb/pending still held a row for axi_errors, which that commit removes. The eleven runs took about
13 s together, against the 40 s budget.

Not checked in this run: coverage, mutants and gate simulation. Mutants were started after this
commit (run mutants-1).
