// Counter bank memory as free read data, for property checks only
module pcs_counter_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data
);

  (* anyseq *) logic [31:0] free_data;

  assign read_data = free_data;

endmodule
