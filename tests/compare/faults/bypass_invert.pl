#!/usr/bin/env perl
# Bad copy: bypass select inverted in u_recover
# A frame with BYPASS at 0 leaves unrestored and one with BYPASS at 1 is
# restored, so every frame of the comparison is bypassed.
use strict;
use warnings;

local $/;
my $text = <STDIN>;
my $count = 0;

$count += $text =~ s/^(    assign bypass_c3 = )([^;]+);/$1~($2);/m;

die "bypass_invert: $count of 1 edits applied\n" unless $count == 1;
print $text;
