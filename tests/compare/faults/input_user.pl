#!/usr/bin/env perl
# Bad copy: p0_user gated by the accepting handshake
# The input register's tuser bit moves behind a gate of its own that opens only
# on an accepted pixel. Release 1.0 loads it in every cycle, so m_axis_tuser
# changes while m_axis_tvalid is low.
use strict;
use warnings;

local $/;
my $text = <STDIN>;
my $count = 0;

$count += $text =~ s/^(    wire gclk_free;\n)/$1    wire gclk_user;\n/m;
$count += $text =~ s/^            p0_user <= 1'b0;\n//m;
$count += $text =~ s/^            p0_user <= s_axis_tuser;\n//m;
$count += $text =~ s/^(    \/\/ Input register flags\n)/    \/\/ Input register tuser, loaded with the accepted pixel
    dhz_clock_gate u_cg_user (
        .clk     (clk),
        .enable  (~stall & accept),
        .scan_en (scan_en),
        .gclk    (gclk_user)
    );

    always \@(posedge gclk_user or negedge rst_n) begin
        if (!rst_n) begin
            p0_user <= 1'b0;
        end else begin
            p0_user <= s_axis_tuser;
        end
    end

$1/m;

die "input_user: $count of 4 edits applied\n" unless $count == 4;
print $text;
