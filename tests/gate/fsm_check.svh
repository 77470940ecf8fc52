// ---------------------------------------------------------------
// fsm_check.svh : forces each unused state code and awaits idle
// ---------------------------------------------------------------

int errors = 0;

task automatic fail(input string message);
  errors++;
  $display("fsm: FAIL %s", message);
endtask

// Outputs of one cycle against the quiet state before the upset
task automatic check_outputs(input string where, input logic [DATA_BITS-1:0] quiet);
  if (control !== '0) begin
    fail($sformatf("%s: control outputs %b, expected all 0", where, control));
  end
  if (data !== quiet) begin
    fail($sformatf("%s: data outputs changed", where));
  end
endtask

task automatic check_all_idle(input string where);
  for (int machine = 0; machine < MACHINES; machine++) begin
    if (state_of(machine) !== 8'(MACHINE_IDLE[machine])) begin
      fail($sformatf("%s: %s is %b, not idle", where, MACHINE_NAME[machine], state_of(machine)));
    end
  end
endtask

initial begin
  int cases;

  cases = 0;
  for (int machine = 0; machine < MACHINES; machine++) begin
    for (int code = 0; code < (1 << MACHINE_WIDTH[machine]); code++) begin
      logic [DATA_BITS-1:0] quiet;
      string                name;
      int                   cycles;

      if (!MACHINE_UNUSED[machine][code]) continue;
      name = $sformatf("%s = %0d", MACHINE_NAME[machine], code);
      cases++;

      // Each case starts from reset, so that one stuck register fails only its own case
      reset_all();
      repeat (16) wait_edge(0);
      repeat (4) wait_edge(1);
      check_all_idle($sformatf("%s, after reset", name));
      quiet = data;

      // The flops take the code at one clock edge
      wait_edge(MACHINE_CLOCK[machine]);
      force_state(machine, 8'(code));
      wait_edge(MACHINE_CLOCK[machine]);
      release_state(machine);
      if (state_of(machine) !== 8'(code)) begin
        fail($sformatf("%s: the code did not load (state %b)", name, state_of(machine)));
        continue;
      end

      cycles = 0;
      while (state_of(machine) !== 8'(MACHINE_IDLE[machine]) && cycles <= MACHINE_CYCLES[machine] + 8) begin
        check_outputs(name, quiet);
        wait_edge(MACHINE_CLOCK[machine]);
        cycles++;
      end
      if (state_of(machine) !== 8'(MACHINE_IDLE[machine])) begin
        fail($sformatf("%s: still %b after %0d cycles", name, state_of(machine), cycles));
      end else if (cycles > MACHINE_CYCLES[machine]) begin
        fail($sformatf("%s: idle after %0d cycles, allowed %0d", name, cycles, MACHINE_CYCLES[machine]));
      end else begin
        $display("fsm: %s: idle after %0d cycle(s)", name, cycles);
      end

      // Settled, with nothing else disturbed
      repeat (4) begin
        wait_edge(MACHINE_CLOCK[machine]);
        check_outputs(name, quiet);
      end
      check_all_idle(name);
    end
  end

  if (cases == 0) begin
    fail("no unused code to test");
  end
  if (errors != 0) begin
    $error("fsm: %0d failures in %0d unused codes", errors, cases);
  end else begin
    $display("fsm: PASS, %0d unused codes of %0d state registers return to idle", cases, MACHINES);
  end
  $finish;
end
