  // GUARD TESTS (release 2.4)
  // Directed cases, each written against a class of mutants that the earlier
  // runs let through, checked at the block's ports only. They run in the
  // same runs as the earlier tests, after the run's own test and any +then
  // test, so the sign-off keeps its twelve runs and their names. Each guard
  // can also run alone, as +test=NAME, while it is being written.
  //
  //   guard          runs after       class
  //   occupancy      placement        learn queue's occupancy counts
  //   resets         model_cases      resets meeting commands and accesses
  //   tables         codes            command hash index; scrub write-back mode
  //   queue          learning         learn queue's compares, order and stale checks
  //   spine          capacity         spine's in-flight correction and bucket choice
  //   ecc            plants           SEC-DED decode and the merge of a written word
  //   registers      mix              register decode, commands and counters, then a core reset
  //   stale          learning         learn queue's stale, duplicate and recovery flags
  //   decide         mix              partition's write decision and its error paths
  localparam int TEST_GUARD = 5;
  localparam int GUARD_OCCUPANCY = 0;
  localparam int GUARD_RESETS = 1;
  localparam int GUARD_TABLES = 2;
  localparam int GUARD_QUEUE = 3;
  localparam int GUARD_SPINE = 4;
  localparam int GUARD_ECC = 5;
  localparam int GUARD_REGISTERS = 6;
  localparam int GUARD_STALE = 7;
  localparam int GUARD_DECIDE = 8;
  int guard_now = -1;

  // The simulator cannot wait on a string compare, so guards go by number.
  function automatic void guards_after(string run, ref int guards [$]);
    guards.delete();
    case (run)
      "placement":   guards.push_back(GUARD_OCCUPANCY);
      "model_cases": guards.push_back(GUARD_RESETS);
      "codes":       guards.push_back(GUARD_TABLES);
      "learning":    guards = '{GUARD_QUEUE, GUARD_STALE};
      "capacity":    guards.push_back(GUARD_SPINE);
      "plants":      guards.push_back(GUARD_ECC);
      "mix":         guards = '{GUARD_REGISTERS, GUARD_DECIDE};
      default: ;
    endcase
  endfunction

  function automatic bit is_guard(string name);
    return name inside {"guard_occupancy", "guard_resets", "guard_tables", "guard_queue", "guard_spine", "guard_ecc",
                        "guard_registers", "guard_stale", "guard_decide"};
  endfunction

  function automatic bit guard_listed(int guard);
    int guards [$];
    guards_after(test_name, guards);
    return guard inside {guards};
  endfunction

  // Runs the guards of the run in turn, while no error has been found.
  task automatic run_guards();
    int guards [$];
    guards_after(test_name, guards);
    foreach (guards[i]) begin
      if (report.errors != 0) return;
      guard_now = guards[i];
      test_state = TEST_GUARD;
      wait (test_state == TEST_DONE);
    end
  endtask

  `include "fdb_tb_guard_occupancy.svh"
  `include "fdb_tb_guard_resets.svh"
  `include "fdb_tb_guard_tables.svh"
  `include "fdb_tb_guard_queue.svh"
  `include "fdb_tb_guard_spine.svh"
  `include "fdb_tb_guard_ecc.svh"
  `include "fdb_tb_guard_registers.svh"
  `include "fdb_tb_guard_stale.svh"
  `include "fdb_tb_guard_decide.svh"

  // One process for each guard, as for the earlier tests. Only the guards of
  // the run wait for their turn: the simulator evaluates every pending wait
  // in each time step, and with nine idle waits the sign-off's twelve runs took
  // 51 s instead of 28 s.
  initial begin
    wait (test_state == TEST_RUNNING);
    if (test_name == "guard_occupancy") begin
      test_guard_occupancy();
      test_state = TEST_DONE;
    end else if (guard_listed(GUARD_OCCUPANCY)) begin
      wait (test_state == TEST_GUARD && guard_now == GUARD_OCCUPANCY);
      test_guard_occupancy();
      test_state = TEST_DONE;
    end
  end
  initial begin
    wait (test_state == TEST_RUNNING);
    if (test_name == "guard_resets") begin
      test_guard_resets();
      test_state = TEST_DONE;
    end else if (guard_listed(GUARD_RESETS)) begin
      wait (test_state == TEST_GUARD && guard_now == GUARD_RESETS);
      test_guard_resets();
      test_state = TEST_DONE;
    end
  end
  initial begin
    wait (test_state == TEST_RUNNING);
    if (test_name == "guard_tables") begin
      test_guard_tables();
      test_state = TEST_DONE;
    end else if (guard_listed(GUARD_TABLES)) begin
      wait (test_state == TEST_GUARD && guard_now == GUARD_TABLES);
      test_guard_tables();
      test_state = TEST_DONE;
    end
  end
  initial begin
    wait (test_state == TEST_RUNNING);
    if (test_name == "guard_queue") begin
      test_guard_queue();
      test_state = TEST_DONE;
    end else if (guard_listed(GUARD_QUEUE)) begin
      wait (test_state == TEST_GUARD && guard_now == GUARD_QUEUE);
      test_guard_queue();
      test_state = TEST_DONE;
    end
  end
  initial begin
    wait (test_state == TEST_RUNNING);
    if (test_name == "guard_spine") begin
      test_guard_spine();
      test_state = TEST_DONE;
    end else if (guard_listed(GUARD_SPINE)) begin
      wait (test_state == TEST_GUARD && guard_now == GUARD_SPINE);
      test_guard_spine();
      test_state = TEST_DONE;
    end
  end
  initial begin
    wait (test_state == TEST_RUNNING);
    if (test_name == "guard_ecc") begin
      test_guard_ecc();
      test_state = TEST_DONE;
    end else if (guard_listed(GUARD_ECC)) begin
      wait (test_state == TEST_GUARD && guard_now == GUARD_ECC);
      test_guard_ecc();
      test_state = TEST_DONE;
    end
  end
  initial begin
    wait (test_state == TEST_RUNNING);
    if (test_name == "guard_registers") begin
      test_guard_registers();
      test_state = TEST_DONE;
    end else if (guard_listed(GUARD_REGISTERS)) begin
      wait (test_state == TEST_GUARD && guard_now == GUARD_REGISTERS);
      test_guard_registers();
      test_state = TEST_DONE;
    end
  end
  initial begin
    wait (test_state == TEST_RUNNING);
    if (test_name == "guard_stale") begin
      test_guard_stale();
      test_state = TEST_DONE;
    end else if (guard_listed(GUARD_STALE)) begin
      wait (test_state == TEST_GUARD && guard_now == GUARD_STALE);
      test_guard_stale();
      test_state = TEST_DONE;
    end
  end
  initial begin
    wait (test_state == TEST_RUNNING);
    if (test_name == "guard_decide") begin
      test_guard_decide();
      test_state = TEST_DONE;
    end else if (guard_listed(GUARD_DECIDE)) begin
      wait (test_state == TEST_GUARD && guard_now == GUARD_DECIDE);
      test_guard_decide();
      test_state = TEST_DONE;
    end
  end
