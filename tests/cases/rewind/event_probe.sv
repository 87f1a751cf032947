// ============================================================================
// event_probe.sv       Hits and flags of every event at the end of a run
// ============================================================================

// Prints each event that the model has closed, also after a run that
// stops at its first miss
module rewind_event_probe;
  final begin
    if (cursa_evb_tb.model != null)
      foreach (cursa_evb_tb.model.triggers[i])
        $display("event %0d: number %0d, %0d hits, flags %06b, trailer at edge %0d",
                 i, cursa_evb_tb.model.triggers[i].number, cursa_evb_tb.model.triggers[i].hits,
                 cursa_evb_tb.model.triggers[i].flags, cursa_evb_tb.model.triggers[i].trailer_edge);
  end
endmodule
bind cursa_evb_tb rewind_event_probe u_event_probe ();
