  // GUARD: STATUS BIT 4 AGAINST PIPE_COUNT (release 2.3's flag)
  // Included by the bench of release 2.3 and later only (eco/tb.patch), since
  // release 2.2's STATUS has no bit 4.
  task automatic flag_relative();
  endtask
