#!/usr/bin/env perl
# Bad copy: ID fields in the wrong order
# The version lands in bits 7:0 and CANDIDATES in bits 15:8. Only the version
# field is masked on ID reads, so bits 7:0 must still differ.
use strict;
use warnings;

local $/;
my $text = <STDIN>;
my $count = 0;

$count += $text =~ s/\{16'h4448, 8'h02, CANDIDATE_COUNT\}/{16'h4448, CANDIDATE_COUNT, 8'h02}/;

die "id_order: $count of 1 edits applied\n" unless $count == 1;
print $text;
