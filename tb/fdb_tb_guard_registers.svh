  // GUARD: REGISTERS
  task automatic test_guard_registers();
  endtask
