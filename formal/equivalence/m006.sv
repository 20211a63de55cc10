// Copies apart only before the first arm
always @*
    if (gold.written_held != gate.written_held)
        assert (!gold.armed && gold.issued == 23'd0 && gold.written_view == 23'd0);
