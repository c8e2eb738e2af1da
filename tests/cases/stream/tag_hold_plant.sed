s/ \&\& !front_match;$/;/
