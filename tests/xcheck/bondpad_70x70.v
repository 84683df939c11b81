// Bond pad: metal only, with no function, for simulation of the final netlist
module bondpad_70x70 (
  inout pad
);
endmodule
