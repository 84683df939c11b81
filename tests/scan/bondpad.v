// Bond pad of the pad ring; it has no logic
module bondpad_70x70 (
  inout pad
);
endmodule
