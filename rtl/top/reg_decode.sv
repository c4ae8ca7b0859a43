// Register address decode

module reg_decode (
  input  logic [15:2] addr,
  output logic        global_hit,
  output logic        carrier_hit,
  output logic [2:0]  carrier,
  output logic [5:0]  word,
  output logic [3:0]  offset,
  output logic        mapped
);

  logic global_mapped;

  // Split the map into the global page and the carrier pages
  assign global_hit = addr[15:8] == 8'h00;
  assign carrier_hit = addr[15:10] == 6'd0 && (addr[9:8] == 2'b01 || addr[9:8] == 2'b10);
  assign carrier = {addr[9], addr[7:6]};
  assign word = addr[7:2];
  assign offset = addr[5:2];

  // Find the registers that exist
  assign global_mapped = word <= 6'd2 || (word >= 6'd4 && word <= 6'd13) || word == 6'd32 || word[5:3] == 3'b101;
  assign mapped = (global_hit && global_mapped) || (carrier_hit && offset <= 4'd13);

endmodule
