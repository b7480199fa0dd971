// Bond pad of the flow's pad ring, which netlists list beside each pad cell and which has no function

module bondpad_70x70 (
    inout wire pad
);

endmodule
