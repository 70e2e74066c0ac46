// Engine instance probe

module gatesim_engine_probe;
  initial $display("gatesim: engine instance %m");
endmodule

bind dcu_engine gatesim_engine_probe engine_probe ();
