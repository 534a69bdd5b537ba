  // GUARD: SPINE
  task automatic test_guard_spine();
  endtask
