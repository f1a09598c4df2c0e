mutants-5: the mutation check's proof limit, tried again
========================================================

Sign-off's help for version 1.6d asks that any row of ``signoff/pending``
that starts with 'tool:' be tried again. We ran ``signoff run --only
mutants -j 4`` on commit 4393851 in a scratch clone with a copy of the
configuration that sets ``patience = 30`` in place of 3 (the copy was not
committed). It took 671 s and gave the same result as with ``patience =
3`` in run release-1.3::

   FAIL  mutants      1 of 2 items passed, 671 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

The survivors were the same eleven, and every proof was still stopped by
the same CPU limit whatever ``patience`` said. Counted over the proofs'
command files::

   51 --cpu=20
   13 --cpu=29

The row in ``signoff/pending`` stays, naming version 1.6d, and our own
proof (``make mutant-proofs``, run mutants-4) still stands in.
