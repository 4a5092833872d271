// ===========================================================================
// fault_pkg.sv : SRAM error injection requests and write records
// ===========================================================================

package fault_pkg;

  // One record per SRAM model instance. The model mirrors its contents here
  // and applies the flips that the bench leaves in 'flip'.
  class macro_record;
    string       path;
    string       key;
    int          width;
    logic [47:0] word   [256];
    longint      written[256];
    logic [47:0] flip   [256];
    bit          pending;

    function new(string path, int width);
      this.path  = path;
      this.key   = squeeze(path);
      this.width = width;
      pending    = 1'b0;
      foreach (word[i]) begin
        word[i]    = '0;
        written[i] = -1;
        flip[i]    = '0;
      end
    endfunction
  endclass

  macro_record macros[$];

  // Instance paths are compared without separators, so a flattened netlist
  // name (u_core_u_pvc_...) matches the same pattern as the RTL path.
  function automatic string squeeze(string text);
    string result;
    result = "";
    for (int i = 0; i < text.len(); i++) begin
      if (!(text[i] inside {".", "/", "_", "\\", " "})) result = {result, text.substr(i, i)};
    end
    return result;
  endfunction

  function automatic bit contains(string text, string part);
    if (part.len() > text.len()) return 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic macro_record register(string path, int width);
    macro_record record;
    record = new(path, width);
    macros.push_back(record);
    return record;
  endfunction

  // Every model whose path contains the pattern
  function automatic void find_all(string pattern, ref macro_record found[$]);
    string part;
    part = squeeze(pattern);
    found.delete();
    foreach (macros[i]) if (contains(macros[i].key, part)) found.push_back(macros[i]);
  endfunction

  // The one model whose path contains the pattern, or null
  function automatic macro_record find(string pattern);
    macro_record found[$];
    find_all(pattern, found);
    return (found.size() == 1) ? found[0] : null;
  endfunction

  // Applied by the model at its next clock edge
  function automatic void inject(macro_record record, int address, logic [47:0] mask);
    record.flip[address] ^= mask;
    record.pending = 1'b1;
  endfunction

endpackage
