// Fixed buffer cell that gives case analysis a stable pin to hold.
module case_buf (
  input  logic a,
  output logic x
);

  (* keep *)
  sg13g2_buf_2 u_cell (
    .A (a),
    .X (x)
  );

endmodule
