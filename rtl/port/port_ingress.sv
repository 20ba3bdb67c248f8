// Ingress register, eight-entry flit FIFO and head register of the port.
module port_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [31:0]  in_header,
  input  logic [255:0] in_data,
  output logic         head_valid,
  output logic [31:0]  head_header,
  output logic [255:0] head_data,
  input  logic         head_pop,
  output logic         in_credit,
  output logic         empty
);

  localparam int DEPTH = 8;

  // INGRESS REGISTER (P0)
  logic         p0_valid;
  logic [287:0] p0_flit;                         // {header, data}

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
    end else begin
      p0_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      p0_flit <= {in_header, in_data};
    end
  end

  // FIFO CONTROL
  // Each entry is a valid bit and a 288-bit flit. With 8 credits at most 7
  // flits wait here, because one is always in the head register first.
  logic [DEPTH-1:0] entry_valid;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic             fifo_empty;
  logic             head_load;
  logic             head_fill;
  logic             fifo_read;
  logic             fifo_write;

  assign fifo_empty = entry_valid == '0;
  assign head_load = !head_valid || head_pop;
  assign head_fill = head_load && (p0_valid || !fifo_empty);
  assign fifo_read = head_load && !fifo_empty;
  assign fifo_write = p0_valid && !(head_load && fifo_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (fifo_write) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer <= write_pointer + 3'd1;
      end
      if (fifo_read) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  // FIFO ENTRIES
  // Every entry loads p0_flit under its own enable, so synthesis can put a
  // clock gate on each entry. The entries have no reset.
  logic [DEPTH-1:0] entry_load;
  logic [287:0]     entry_flit [DEPTH];

  assign entry_load = fifo_write ? DEPTH'(1) << write_pointer : '0;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (entry_load[i]) begin
        entry_flit[i] <= p0_flit;
      end
    end
  end

  // HEAD REGISTER (P1)
  // An empty FIFO is bypassed, so a flit in P0 reaches the head one edge later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= p0_valid || !fifo_empty;
    end
  end

  // The head header steers the window and the arbiter, so it is reset. The
  // payload is not.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_header <= '0;
    end else if (head_fill) begin
      if (fifo_empty) begin
        head_header <= p0_flit[287:256];
      end else begin
        head_header <= entry_flit[read_pointer][287:256];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_fill) begin
      if (fifo_empty) begin
        head_data <= p0_flit[255:0];
      end else begin
        head_data <= entry_flit[read_pointer][255:0];
      end
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= head_pop && head_valid;
    end
  end

  assign empty = !p0_valid && fifo_empty && !head_valid;

`ifndef SYNTHESIS
  // ASSERTIONS
  // Checked only after four edges of reset. From a random start a synchronizer
  // can give one edge of reset before the logic that drives the port is reset.
  logic [3:0] reset_history;
  logic       reset_seen;

  initial reset_history = 4'hf;
  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], rst_n};
    if (reset_history == 4'h0) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(fifo_write && entry_valid[write_pointer]));
      assert (!(head_pop && !head_valid));
    end
  end
`endif

endmodule
