  // GUARD: RESETS
  task automatic test_guard_resets();
  endtask
