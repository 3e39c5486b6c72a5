module wce_res_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  input  logic        write_last,
  input  logic        res_ready,
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        res_last
);

  // three entries behind the port register, four beats in all
  localparam int Depth = 3;

  logic [64:0]      entry [Depth];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [1:0]       count;
  logic             port_free;
  logic             store_push;
  logic             store_pop;
  logic             port_load;
  logic [64:0]      head;
  logic [64:0]      port_next;

  // the writer is never held, the drain grant keeps room for every beat
  assign port_free = ~res_valid | res_ready;
  assign store_pop = port_free & (count != 2'd0);
  assign store_push = write_valid & ~(port_free & (count == 2'd0));
  assign port_load = store_pop | (port_free & write_valid);
  assign port_next = store_pop ? head : {write_last, write_data};

  always_comb begin
    case (read_pointer)
      2'd1: head = entry[1];
      2'd2: head = entry[2];
      default: head = entry[0];
    endcase
  end

  // entries
  // an entry is written on every beat, even one that passes straight to the
  // port, because the pointer then stays and the slot is still free
  for (genvar i = 0; i < Depth; i++) begin : g_entry
    logic        entry_clk;
    logic [64:0] stored;

    wce_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write_valid && write_pointer == 2'(i)),
      .test_en   (test_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {write_last, write_data};
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      res_valid <= 1'b0;
    end else begin
      if (store_push) begin
        write_pointer <= (write_pointer == 2'(Depth - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (store_pop) begin
        read_pointer <= (read_pointer == 2'(Depth - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count + {1'b0, store_push} - {1'b0, store_pop};
      res_valid <= port_load | ~port_free;
    end
  end

  // port register
  // res_last is a control output, so it is known from reset on, not only under res_valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_last <= 1'b0;
    end else if (port_load) begin
      res_last <= port_next[64];
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      res_data <= port_next[63:0];
    end
  end

endmodule
