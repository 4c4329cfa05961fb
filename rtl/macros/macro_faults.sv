// Faults that the testbench may give one macro model, none by default
package macro_faults;

  // Kinds
  localparam int NONE = 0;
  localparam int STUCK_CELL = 1;
  localparam int STUCK_OUTPUT = 2;
  localparam int ADDRESS = 3;
  localparam int COUPLING = 4;

  // The fault in force. macro is the memory test's fail bit of the faulty
  // instance. A stuck cell reads value at (address, bit_number), a stuck
  // output bit reads value at every address. An address fault sends every
  // access to address on to other_address. A coupling fault inverts cell
  // (other_address, other_bit) whenever a write changes (address, bit_number).
  int macro = -1;
  int kind = NONE;
  int address = 0;
  int bit_number = 0;
  logic value = 1'b0;
  int other_address = 0;
  int other_bit = 0;

  function automatic void inject(int target, int fault, int at, int bit_at, logic level, int other_at = 0,
                                 int other_bit_at = 0);
    macro = target;
    kind = fault;
    address = at;
    bit_number = bit_at;
    value = level;
    other_address = other_at;
    other_bit = other_bit_at;
  endfunction

  function automatic void clear();
    macro = -1;
    kind = NONE;
  endfunction

  // Fail bit of a macro instance, from its path: banks 0 to 5, then each
  // lane's even and odd macro. Paths of flattened netlists name the same
  // generate blocks.
  function automatic int macro_of(string path);
    int bank = -1;
    int lane = -1;
    int odd = 0;
    for (int i = 0; i + 8 <= path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_bank[") bank = path[i + 7] - "0";
      if (path.substr(i, i + 6) == "g_lane[") lane = path[i + 7] - "0";
      if (path.substr(i, i + 5) == "u_odd.") odd = 1;
    end
    if (bank >= 0) return bank;
    if (lane >= 0) return 6 + 2 * lane + odd;
    return -1;
  endfunction

  function automatic bit in_force(int number, int fault);
    return number >= 0 && macro == number && kind == fault;
  endfunction

  // Hooks for the models
  function automatic bit redirected(int number, logic [7:0] at);
    return in_force(number, ADDRESS) && at == 8'(address);
  endfunction

  function automatic bit stuck(int number, logic [7:0] at);
    return in_force(number, STUCK_OUTPUT) || in_force(number, STUCK_CELL) && at == 8'(address);
  endfunction

  function automatic bit couples(int number, logic [7:0] at, logic written, logic held);
    return in_force(number, COUPLING) && at == 8'(address) && written != held;
  endfunction

endpackage
