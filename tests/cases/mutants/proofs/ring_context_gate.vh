// Included at the end of ring_context. With the gate closed the next state
// equals the present one, so clocking every register is exact.
always @(*) begin
    if (!enable) begin
        assert (!apply && !commit && !done);
        assert (level_next == level);
        assert (ready_next == ready);
        assert (released_next == released);
    end
end
