// Flags apart only while the head is not yet judged
always @*
    if (gold.head_valid && gold.head_known)
        assert (gold.head_column_ok == gate.head_column_ok && gold.head_pre_ok == gate.head_pre_ok
                && gold.head_active_ok == gate.head_active_ok);
