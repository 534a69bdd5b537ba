  // GUARD: QUEUE
  task automatic test_guard_queue();
  endtask
