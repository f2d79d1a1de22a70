s/if (current_entries == '0)$/if (1'b1)/
