LOCATE COMP "reset_n" SITE "C4";
