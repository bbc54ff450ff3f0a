// fault injection for the macro models, chosen by plusargs:
//   +sram_fault=sa0|sa1|bridge  +sram_fault_at=TEXT  [+sram_fault_at2=TEXT]
//   +sram_fault_addr=N  +sram_fault_bit=N
// the fault sits in the model whose hierarchical name contains both texts.
// sa0 and sa1 hold one bit of one word; bridge shorts bit N to bit N+1 of
// every word as a wired AND, which only a background with unequal
// neighbouring bits can show.
module efe_sram_fault #(
  parameter WIDTH = 256,
  parameter DEPTH = 64
) ();

  string kind;
  string at;
  string at2;
  string path;
  integer fault_addr;
  integer fault_bit;
  bit active;

  function automatic bit contains(string text, string part);
    if (part.len() == 0) begin
      return 1;
    end
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  initial begin
    active = 0;
    kind = "";
    at = "";
    at2 = "";
    fault_addr = 0;
    fault_bit = 0;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", kind)) begin
      void'($value$plusargs("sram_fault_at=%s", at));
      void'($value$plusargs("sram_fault_at2=%s", at2));
      void'($value$plusargs("sram_fault_addr=%d", fault_addr));
      void'($value$plusargs("sram_fault_bit=%d", fault_bit));
      active = at.len() > 0 && contains(path, at) && contains(path, at2);
      if (active) begin
        $display("sram fault %s at %s word %0d bit %0d", kind, path, fault_addr, fault_bit);
      end
    end
  end

  function automatic [WIDTH-1:0] on_write(input integer addr, input [WIDTH-1:0] word);
    reg [WIDTH-1:0] result;
    result = word;
    if (active && kind == "bridge" && fault_bit + 1 < WIDTH) begin
      result[fault_bit] = word[fault_bit] & word[fault_bit + 1];
      result[fault_bit + 1] = word[fault_bit] & word[fault_bit + 1];
    end
    return result;
  endfunction

  function automatic [WIDTH-1:0] on_read(input integer addr, input [WIDTH-1:0] word);
    reg [WIDTH-1:0] result;
    result = word;
    if (active && addr == fault_addr && kind == "sa0") begin
      result[fault_bit] = 1'b0;
    end
    if (active && addr == fault_addr && kind == "sa1") begin
      result[fault_bit] = 1'b1;
    end
    return result;
  endfunction

endmodule
