#!/usr/bin/env perl
# Bad copy: BYPASS resets to 1
# Every frame after a register reset leaves unrestored until a write to
# 0x02C clears the bit, while release 1.1 restores it.
use strict;
use warnings;

local $/;
my $text = <STDIN>;
my $count = 0;

$count += $text =~ s/^(            bypass <= )1'b0;/${1}1'b1;/m;

die "bypass_reset: $count of 1 edits applied\n" unless $count == 1;
print $text;
