// Behavioural two-port 256x32 SRAM with its BIST multiplexer, an optional stuck bit and access checks.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input             A_CLK,
  input             A_MEN,
  input             A_WEN,
  input             A_REN,
  input      [7:0]  A_ADDR,
  input      [31:0] A_DIN,
  input             A_DLY,
  output reg [31:0] A_DOUT,
  input      [31:0] A_BM,
  input             A_BIST_CLK,
  input             A_BIST_EN,
  input             A_BIST_MEN,
  input             A_BIST_WEN,
  input             A_BIST_REN,
  input      [7:0]  A_BIST_ADDR,
  input      [31:0] A_BIST_DIN,
  input      [31:0] A_BIST_BM,
  input             B_CLK,
  input             B_MEN,
  input             B_WEN,
  input             B_REN,
  input      [7:0]  B_ADDR,
  input      [31:0] B_DIN,
  input             B_DLY,
  output reg [31:0] B_DOUT,
  input      [31:0] B_BM,
  input             B_BIST_CLK,
  input             B_BIST_EN,
  input             B_BIST_MEN,
  input             B_BIST_WEN,
  input             B_BIST_REN,
  input      [7:0]  B_BIST_ADDR,
  input      [31:0] B_BIST_DIN,
  input      [31:0] B_BIST_BM
);

  localparam int FAULT_ADDRESS = 'h5a;
  localparam int FAULT_BIT = 5;

  reg [31:0] memory [0:255];
  reg [31:0] stuck;

  // Stuck bit where the plusarg mbist_fault names this instance. Commas separate names, and the
  // dotted parts of a name must appear in the instance path in order, each within one level or
  // across levels, so that the prefixes a flattened netlist adds (u_u_accumulator) still match.
  // Generate indices are matched without their brackets (g_macro1), to keep shells out, and
  // escapes and spaces are dropped.
  function automatic int find_from(string text, string part, int from);
    for (int start = from; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return start + part.len();
    return -1;
  endfunction

  function automatic bit fault_selected(string full_path);
    string path;
    string list;
    string name;
    string part;
    int first;
    int part_first;
    int position;
    if (!$value$plusargs("mbist_fault=%s", list))
      return 0;
    path = "";
    for (int i = 0; i < full_path.len(); i++)
      if (full_path[i] != "[" && full_path[i] != "]" && full_path[i] != "\\" && full_path[i] != " ")
        path = {path, full_path.substr(i, i)};
    first = 0;
    for (int last = 0; last <= list.len(); last++) begin
      if (last < list.len() && list[last] != ",")
        continue;
      name = list.substr(first, last - 1);
      first = last + 1;
      if (name.len() == 0)
        continue;
      position = 0;
      part_first = 0;
      for (int cut = 0; cut <= name.len() && position >= 0; cut++) begin
        if (cut < name.len() && name[cut] != ".")
          continue;
        part = name.substr(part_first, cut - 1);
        part_first = cut + 1;
        if (part.len() > 0)
          position = find_from(path, part, position);
      end
      if (position >= 0)
        return 1;
    end
    return 0;
  endfunction

  function automatic [31:0] merged(input [7:0] address, input [31:0] data, input [31:0] mask);
    merged = (memory[address] & ~mask) | (data & mask);
    if (address == 8'(FAULT_ADDRESS))
      merged = merged | stuck;
  endfunction

  // POWER-UP CONTENTS
  initial begin
    stuck = '0;
    if (fault_selected($sformatf("%m"))) begin
      stuck[FAULT_BIT] = 1'b1;
      $display("SRAM %m: bit %0d of word %0d stuck at 1", FAULT_BIT, FAULT_ADDRESS);
    end
    for (int word = 0; word < 256; word++)
      for (int column = 0; column < 32; column += 32)
        memory[word][column +: 32] = $urandom();
    memory[FAULT_ADDRESS] = memory[FAULT_ADDRESS] | stuck;
  end

  // PORT A
  wire          a_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire          a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire          a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire          a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]    a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0]   a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0]   a_bm = A_BIST_EN ? A_BIST_BM : A_BM;
  wire          a_unused_dly = A_DLY;

  always @(posedge a_clk) begin
    if (a_men && a_wen) begin
      memory[a_addr] <= merged(a_addr, a_din, a_bm);
      if (a_ren)
        A_DOUT <= merged(a_addr, a_din, a_bm);
    end else if (a_men && a_ren) begin
      A_DOUT <= memory[a_addr];
    end
  end

  // BIST_EN CHANGES
  // The datasheet allows no read, write or write-through in the cycle before or after a
  // change of A_BIST_EN, through either set of pins. The check starts once BIST_EN has been
  // low for 16 edges, so that the power-up state and the first reset are not judged.
  reg a_bist_en_last;
  reg a_access_last;
  reg [4:0] a_quiet = 5'd0;                  // edges with A_BIST_EN low, up to 16
  wire a_access = (A_MEN === 1'b1 && (A_WEN === 1'b1 || A_REN === 1'b1))
                  || (A_BIST_MEN === 1'b1 && (A_BIST_WEN === 1'b1 || A_BIST_REN === 1'b1));

  always @(posedge A_CLK) begin
    if (a_quiet == 5'd16 && (A_BIST_EN === 1'b0 || A_BIST_EN === 1'b1)
        && (a_bist_en_last === 1'b0 || a_bist_en_last === 1'b1)
        && A_BIST_EN !== a_bist_en_last && (a_access || a_access_last))
      $error("SRAM %m: port A access next to a change of A_BIST_EN");
    a_bist_en_last <= A_BIST_EN;
    a_access_last <= a_access;
    if (a_quiet != 5'd16)
      a_quiet <= (A_BIST_EN === 1'b0) ? a_quiet + 5'd1 : 5'd0;
  end

  // PORT B
  wire          b_clk = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire          b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire          b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire          b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [7:0]    b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0]   b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0]   b_bm = B_BIST_EN ? B_BIST_BM : B_BM;
  wire          b_unused_dly = B_DLY;

  always @(posedge b_clk) begin
    if (b_men && b_wen) begin
      memory[b_addr] <= merged(b_addr, b_din, b_bm);
      if (b_ren)
        B_DOUT <= merged(b_addr, b_din, b_bm);
    end else if (b_men && b_ren) begin
      B_DOUT <= memory[b_addr];
    end
  end

  // B_BIST_EN CHANGES
  reg b_bist_en_last;
  reg b_access_last;
  reg [4:0] b_quiet = 5'd0;                  // edges with B_BIST_EN low, up to 16
  wire b_access = (B_MEN === 1'b1 && (B_WEN === 1'b1 || B_REN === 1'b1))
                  || (B_BIST_MEN === 1'b1 && (B_BIST_WEN === 1'b1 || B_BIST_REN === 1'b1));

  always @(posedge B_CLK) begin
    if (b_quiet == 5'd16 && (B_BIST_EN === 1'b0 || B_BIST_EN === 1'b1)
        && (b_bist_en_last === 1'b0 || b_bist_en_last === 1'b1)
        && B_BIST_EN !== b_bist_en_last && (b_access || b_access_last))
      $error("SRAM %m: port B access next to a change of B_BIST_EN");
    b_bist_en_last <= B_BIST_EN;
    b_access_last <= b_access;
    if (b_quiet != 5'd16)
      b_quiet <= (B_BIST_EN === 1'b0) ? b_quiet + 5'd1 : 5'd0;
  end

  // ONE WORD ON BOTH PORTS
  // The design never reads a word at the edge that writes it, so such an access is flagged.
  // Both ports take one clock in every wrapper.
  always @(posedge A_CLK) begin
    if (a_quiet == 5'd16 && b_quiet == 5'd16 && a_men === 1'b1 && a_wen === 1'b1
        && b_men === 1'b1 && b_ren === 1'b1 && a_addr === b_addr)
      $error("SRAM %m: word %0d written and read at one edge", a_addr);
  end

  // HISTORY READS
  // A window's request is masked while its read is in flight, and a request reaches the
  // address flop two edges after it is made, so the decision history reads a word again at
  // the earliest five edges after its last read. The testbench cannot look inside the design,
  // so the rule is checked here, on the macro whose instance path holds u_history.
  bit          history_macro;
  reg [7:0]    recent_addr [1:4];
  reg [4:1]    recent_read = 4'd0;
  wire         b_read_now = B_BIST_EN === 1'b0 && B_MEN === 1'b1 && B_REN === 1'b1;

  initial
    history_macro = find_from($sformatf("%m"), "u_history", 0) >= 0;

  function automatic int read_age(input [7:0] address);
    for (int age = 1; age <= 4; age++)
      if (recent_read[age] && recent_addr[age] === address)
        return age;
    return 0;
  endfunction

  always @(posedge B_CLK) begin
    if (history_macro && b_quiet == 5'd16 && b_read_now && read_age(B_ADDR) != 0)
      $error("SRAM %m: word %0d read again %0d edges after its last read", B_ADDR, read_age(B_ADDR));
    recent_read <= {recent_read[3:1], b_read_now};
    recent_addr[1] <= B_ADDR;
    recent_addr[2] <= recent_addr[1];
    recent_addr[3] <= recent_addr[2];
    recent_addr[4] <= recent_addr[3];
  end

endmodule
