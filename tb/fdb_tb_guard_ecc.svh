  // GUARD: ECC
  task automatic test_guard_ecc();
  endtask
