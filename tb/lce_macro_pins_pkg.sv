// Pins of the SRAM models, recorded for the testbench's macro selection checks.
`timescale 1ns/1ps

package lce_macro_pins_pkg;

  // The SRAM model copies its pins here at each rising A_CLK edge, and the bench reads them once a
  // cycle. Roles 0 to 5 are the line store (3 * bank + word lane), 6 to 13 the rate buffers
  // (6 + 4 * lane + 2 * half + part). The role comes from the instance path, which the netlists keep as one
  // escaped name.
  localparam int MACROS = 14;
  localparam int STORE_MACROS = 6;
  localparam int RATE_MACROS = 8;
  localparam int MACRO_WORDS = 512;

  typedef struct {
    bit         clocked;
    logic       select;
    logic       write;
    logic       read;
    logic [8:0] address;
  } macro_pins_t;

  macro_pins_t macro_pins[MACROS];
  int          macro_models[MACROS] = '{default: 0};
  string       macro_strays[$];

  function automatic bit path_has(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  function automatic string macro_name(int role);
    if (role < STORE_MACROS)
      return $sformatf("line store bank %s W%0d", (role / 3 == 0) ? "A" : "B", role % 3);
    role -= STORE_MACROS;
    return $sformatf("rate buffer %0d half %0d part %0d", role / 4, (role / 2) % 2, role % 2);
  endfunction

  function automatic int macro_role(string path);
    for (int bank = 0; bank < 2; bank++)
      for (int word = 0; word < 3; word++)
        if (path_has(path, $sformatf("u_line_store.u_bank_%s_w%0d.", (bank == 0) ? "a" : "b", word))) begin
          macro_models[3 * bank + word]++;
          return 3 * bank + word;
        end
    for (int lane = 0; lane < 2; lane++)
      for (int half = 0; half < 2; half++)
        for (int part = 0; part < 2; part++)
          if (path_has(path, $sformatf("u_rate_buffer_%0d.g_half[%0d].g_part[%0d].", lane, half, part))) begin
            macro_models[STORE_MACROS + 4 * lane + 2 * half + part]++;
            return STORE_MACROS + 4 * lane + 2 * half + part;
          end
    macro_strays.push_back(path);
    return -1;
  endfunction

  function automatic void macro_sample(int role, logic select, logic write, logic read, logic [8:0] address);
    if (role < 0)
      return;
    macro_pins[role].clocked = 1;
    macro_pins[role].select = select;
    macro_pins[role].write = write;
    macro_pins[role].read = read;
    macro_pins[role].address = address;
  endfunction

endpackage
