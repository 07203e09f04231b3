#!/usr/bin/env perl
# Bad copy: u_coef line prediction gated by valid
# The prediction registers (after_y to predict_base_odd) move behind a gate
# that opens only with a valid pixel in the input register. They must settle
# over three edges after a line start whether or not a pixel is valid, so a
# gap after a line's first pixel fetches the next line with a stale prediction.
use strict;
use warnings;

local $/;
my $text = <STDIN>;
my $count = 0;

$count += $text =~ s/^(    wire        gclk_context;\n)/$1    wire        gclk_predict;\n/m;
$count += $text =~ s/^    always \@\(posedge gclk\) begin\n(        after_y <= )/    always \@(posedge gclk_predict) begin\n$1/m;
$count += $text =~ s/^(    \/\/ Predict the rows of the line after the current one)/    dhz_clock_gate u_cg_predict (
        .clk     (clk),
        .enable  (~stall & p0_valid),
        .scan_en (scan_en),
        .gclk    (gclk_predict)
    );

$1/m;

die "coef_predict: $count of 3 edits applied\n" unless $count == 3;
print $text;
