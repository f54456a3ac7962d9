// Bond pad, metal only: its pin sits on the port net and drives nothing
module bondpad_70x70 (pad);
  input pad;
endmodule
