// One RAM of link 0's FIFO read through a 9-bit port B.
module egress_ram_narrow;
  defparam egress_links_tb.g_link[0].link.g_ram[2].ram.DATA_WIDTH_B = 9;
endmodule
