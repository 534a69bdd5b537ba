  // GUARD: TABLES
  task automatic test_guard_tables();
  endtask
