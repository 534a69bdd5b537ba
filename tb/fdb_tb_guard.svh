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
  localparam int TEST_GUARD = 5;
  string guard_name = "";

  function automatic void guards_after(string run, ref string names [$]);
    names.delete();
    case (run)
      "placement":   names.push_back("guard_occupancy");
      "model_cases": names.push_back("guard_resets");
      "codes":       names.push_back("guard_tables");
      default: ;
    endcase
  endfunction

  function automatic bit is_guard(string name);
    return name inside {"guard_occupancy", "guard_resets", "guard_tables"};
  endfunction

  // Runs the guards of the run in turn, while no error has been found.
  task automatic run_guards();
    string names [$];
    guards_after(test_name, names);
    foreach (names[i]) begin
      if (report.errors != 0) return;
      guard_name = names[i];
      test_state = TEST_GUARD;
      wait (test_state == TEST_DONE);
    end
  endtask

  `include "fdb_tb_guard_occupancy.svh"
  `include "fdb_tb_guard_resets.svh"
  `include "fdb_tb_guard_tables.svh"

  // One process for each guard, as for the earlier tests.
  initial begin
    wait (test_state == TEST_RUNNING);
    if (test_name == "guard_occupancy") begin
      test_guard_occupancy();
      test_state = TEST_DONE;
    end else begin
      wait (test_state == TEST_GUARD && guard_name == "guard_occupancy");
      test_guard_occupancy();
      test_state = TEST_DONE;
    end
  end
  initial begin
    wait (test_state == TEST_RUNNING);
    if (test_name == "guard_resets") begin
      test_guard_resets();
      test_state = TEST_DONE;
    end else begin
      wait (test_state == TEST_GUARD && guard_name == "guard_resets");
      test_guard_resets();
      test_state = TEST_DONE;
    end
  end
  initial begin
    wait (test_state == TEST_RUNNING);
    if (test_name == "guard_tables") begin
      test_guard_tables();
      test_state = TEST_DONE;
    end else begin
      wait (test_state == TEST_GUARD && guard_name == "guard_tables");
      test_guard_tables();
      test_state = TEST_DONE;
    end
  end
