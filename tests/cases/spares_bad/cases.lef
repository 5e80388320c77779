# Written by make_cases.py in this folder; change that script and run it again.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO case_sram
  CLASS BLOCK ;
  SIZE 10.8 BY 43.2 ;
END case_sram

MACRO case_logic
  CLASS CORE ;
  SIZE 5.4 BY 2.7 ;
  SITE asap7sc7p5t ;
END case_logic

END LIBRARY
