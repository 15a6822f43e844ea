// SRAM fault injection

package hjp_sram_fault_pkg;

  localparam int FAULTS = 4;

  // Fault table, written by a testbench through the functions below. A slot
  // applies to every macro whose hierarchical name contains its path. Names
  // are compared as written and again in a plain form, in which \ and spaces
  // are dropped and every run of the characters . _ [ ] / becomes one _, so
  // that RTL names, escaped netlist names and flattened names of the same
  // macro (g_bank[5].u_bank.u_sram.u_macro and g_bank_5__u_bank_u_sram_u_macro)
  // match alike.
  bit          fault_active  [FAULTS];
  string       fault_path    [FAULTS];
  int unsigned fault_address [FAULTS];
  int unsigned fault_bit     [FAULTS];
  bit          fault_value   [FAULTS];

  // Raised on every change so that the models refresh their matches
  int unsigned fault_epoch = 0;

  function automatic string plain(string text);
    string result;
    bit    separator;
    result = "";
    separator = 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      byte character;
      character = text[i];
      if (character == "\\" || character == " ") begin
        continue;
      end
      if (character == "." || character == "_" || character == "[" || character == "]" || character == "/") begin
        if (!separator) begin
          result = {result, "_"};
        end
        separator = 1'b1;
      end else begin
        result = {result, string'(character)};
        separator = 1'b0;
      end
    end
    return result;
  endfunction

  function automatic bit contains(string text, string part);
    if (part.len() == 0) begin
      return 1'b1;
    end
    if (part.len() > text.len()) begin
      return 1'b0;
    end
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit path_matches(string instance_name, string path);
    if (contains(instance_name, path)) begin
      return 1'b1;
    end
    return contains(plain(instance_name), plain(path));
  endfunction

  // Set a slot to a stuck-at fault, where an empty path selects every macro
  function automatic void set_fault(int slot, string path, int unsigned address,
                                    int unsigned bit_index, bit value);
    if (slot < 0 || slot >= FAULTS) begin
      return;
    end
    fault_active[slot]  = 1'b1;
    fault_path[slot]    = path;
    fault_address[slot] = address;
    fault_bit[slot]     = bit_index;
    fault_value[slot]   = value;
    fault_epoch++;
  endfunction

  function automatic void clear_fault(int slot);
    if (slot < 0 || slot >= FAULTS) begin
      return;
    end
    fault_active[slot] = 1'b0;
    fault_epoch++;
  endfunction

  function automatic void clear_faults();
    for (int slot = 0; slot < FAULTS; slot++) begin
      fault_active[slot] = 1'b0;
    end
    fault_epoch++;
  endfunction

endpackage
