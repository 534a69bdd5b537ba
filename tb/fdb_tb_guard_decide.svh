  // GUARD: DECIDE
  task automatic test_guard_decide();
  endtask
