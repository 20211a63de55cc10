// Entry timers apart only while maintenance is off
always @*
    if (gold.maintenance || gate.maintenance)
        assert (gold.entry_timer == gate.entry_timer);
