  // GUARD: STALE
  task automatic test_guard_stale();
  endtask
