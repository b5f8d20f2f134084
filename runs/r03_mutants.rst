Mutants on the first bench
==========================

Sign-off's mutant check was run at both levels once the bench passed. The
first bench caught 22 of 30 mutants over all modules in the slice (73%, at
least 85 needed) and 24 of 30 in the engine (80%). The control-logic draws
passed at both levels. Most slice survivors sat in one combine lane only: the
alignment's sticky bits, the NaN and infinity keys of maximum and minimum,
and the normalizing shift after cancellation. The bench had put its special
and rounding values into a few element positions, so a fault in another lane
went unseen. Other survivors were the reset of the slot states and of an
error register.

The bench now puts every rounding, sticky, cancellation and special-value
case into every element position and beat, in both BF16 halves and for all
three operations, and follows a core reset of filling slots with chunks of
other tags and operations that must allocate.

=============  ===============  ===============
Level          Before           After
=============  ===============  ===============
reduce_slice   22 of 30, pass   29 of 30, 20 of 20
reduce_engine  24 of 30, pass   28 of 30, 20 of 20
=============  ===============  ===============

The remaining survivors are a missing reset of the slot-conflict error
register in the match unit (it clears itself in the first cycle, while the
top's error collection is still in reset), a stuck issue condition of one
slice's input buffer that changes only when a beat waits for a result entry,
and the core reset's share of the crossing reset in the APB block, which the
APB reset also covers. No test was found that shows them at the ports within
the bench's time budget, and they stay below the bars.
