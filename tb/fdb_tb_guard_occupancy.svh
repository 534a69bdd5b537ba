  // GUARD: OCCUPANCY
  task automatic test_guard_occupancy();
  endtask
