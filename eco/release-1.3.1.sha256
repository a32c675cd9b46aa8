e32d0fae2982f5629a7a4d6d15269476273d69db27537b88d7a2f2e6ca55c5d1  eco/final/utx.def
