module result_merge
  import smj_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [LANES-1:0][TUPLE_WIDTH-1:0]   lane_tdata,
  input  logic [LANES-1:0]                    lane_tvalid,
  output logic [LANES-1:0]                    lane_tready,
  input  logic [LANES-1:0]                    lane_tlast,
  input  logic [LANES-1:0]                    lane_tuser,

  output logic [TUPLE_WIDTH-1:0]              res0_tdata,
  output logic                                res0_tvalid,
  input  logic                                res0_tready,
  output logic                                res0_tlast,
  output logic [3:0]                          res0_tuser,

  output logic [TUPLE_WIDTH-1:0]              res1_tdata,
  output logic                                res1_tvalid,
  input  logic                                res1_tready,
  output logic                                res1_tlast,
  output logic [3:0]                          res1_tuser
);

  localparam int PORTS = 2;
  localparam int PORT_LANES = LANES / PORTS;
  localparam int ENTRY_WIDTH = TUPLE_WIDTH + 3 + 1;

  logic [LANES-1:0][TUPLE_WIDTH-1:0] transit_tdata;
  logic [LANES-1:0]                  transit_tvalid;
  logic [LANES-1:0]                  transit_tready;
  logic [LANES-1:0]                  transit_tlast;
  logic [LANES-1:0]                  transit_tuser;

  logic [PORTS-1:0][TUPLE_WIDTH-1:0] port_tdata;
  logic [PORTS-1:0]                  port_tvalid;
  logic [PORTS-1:0]                  port_tready;
  logic [PORTS-1:0]                  port_tlast;
  logic [PORTS-1:0][2:0]             port_tuser;

  // transit slices, placed at the merge
  for (genvar lane = 0; lane < LANES; lane++) begin : g_transit
    stream_slice #(
      .DATA_WIDTH(TUPLE_WIDTH),
      .USER_WIDTH(1)
    ) u_transit_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_tdata  (lane_tdata[lane]),
      .in_tvalid (lane_tvalid[lane]),
      .in_tready (lane_tready[lane]),
      .in_tlast  (lane_tlast[lane]),
      .in_tuser  (lane_tuser[lane]),
      .halted    (1'b0),
      .out_tdata (transit_tdata[lane]),
      .out_tvalid(transit_tvalid[lane]),
      .out_tready(transit_tready[lane]),
      .out_tlast (transit_tlast[lane]),
      .out_tuser (transit_tuser[lane])
    );
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic [PORT_LANES-1:0]     request;
    logic [PORT_LANES-1:0]     grant;
    logic [1:0]                grant_index;
    logic [1:0]                index_distance;
    logic [1:0]                other_distance;
    logic                      blocked;
    logic [1:0]                last_index;
    logic                      merge_valid;
    logic                      merge_free;
    logic                      merge_load;
    logic [ENTRY_WIDTH-1:0]    merge_entry;
    logic [ENTRY_WIDTH-1:0]    granted_entry;
    logic                      merge_clk;
    logic                      output_ready;

    assign request = transit_tvalid[port*PORT_LANES +: PORT_LANES];

    // round robin, starting after the last lane served. Each grant is formed
    // from the requests alone, so that no grant waits on another one's fanout.
    always_comb begin
      for (int index = 0; index < PORT_LANES; index++) begin
        index_distance = 2'(index) - last_index - 2'd1;
        blocked = 1'b0;
        for (int other = 0; other < PORT_LANES; other++) begin
          other_distance = 2'(other) - last_index - 2'd1;
          if (other_distance < index_distance) begin
            blocked = blocked | request[other];
          end
        end
        grant[index] = request[index] & !blocked;
      end
    end

    always_comb begin
      grant_index = '0;
      for (int index = 0; index < PORT_LANES; index++) begin
        if (grant[index]) begin
          grant_index = grant_index | 2'(index);
        end
      end
    end

    assign merge_free = !merge_valid | output_ready;
    assign merge_load = merge_free & (|request);
    assign transit_tready[port*PORT_LANES +: PORT_LANES] = grant & {PORT_LANES{merge_free}};

    // granted entry
    always_comb begin
      granted_entry = '0;
      for (int index = 0; index < PORT_LANES; index++) begin
        granted_entry |= {ENTRY_WIDTH{grant[index]}} & {
          transit_tlast[port*PORT_LANES + index],
          2'(index),
          transit_tuser[port*PORT_LANES + index],
          transit_tdata[port*PORT_LANES + index]
        };
      end
    end

    // merge register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        merge_valid <= 1'b0;
        last_index <= 2'(PORT_LANES - 1);
      end else begin
        merge_valid <= merge_free ? (|request) : 1'b1;
        if (merge_load) begin
          last_index <= grant_index;
        end
      end
    end

    clock_gate u_merge_gate (
      .clk        (clk),
      .enable     (merge_load),
      .test_enable(scan_en),
      .gated_clk  (merge_clk)
    );

    always_ff @(posedge merge_clk) begin
      merge_entry <= granted_entry;
    end

    // output register at the east edge
    stream_slice #(
      .DATA_WIDTH(TUPLE_WIDTH),
      .USER_WIDTH(3)
    ) u_output_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_tdata  (merge_entry[TUPLE_WIDTH-1:0]),
      .in_tvalid (merge_valid),
      .in_tready (output_ready),
      .in_tlast  (merge_entry[ENTRY_WIDTH-1]),
      .in_tuser  (merge_entry[TUPLE_WIDTH +: 3]),
      .halted    (1'b0),
      .out_tdata (port_tdata[port]),
      .out_tvalid(port_tvalid[port]),
      .out_tready(port_tready[port]),
      .out_tlast (port_tlast[port]),
      .out_tuser (port_tuser[port])
    );
  end

  assign res0_tdata = port_tdata[0];
  assign res0_tvalid = port_tvalid[0];
  assign port_tready[0] = res0_tready;
  assign res0_tlast = port_tlast[0];
  // the top bit of the lane number is the port
  assign res0_tuser = {1'b0, port_tuser[0]};

  assign res1_tdata = port_tdata[1];
  assign res1_tvalid = port_tvalid[1];
  assign port_tready[1] = res1_tready;
  assign res1_tlast = port_tlast[1];
  assign res1_tuser = {1'b1, port_tuser[1]};

endmodule
