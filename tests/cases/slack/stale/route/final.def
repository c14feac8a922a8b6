VERSION 5.8 ;
DESIGN stale_case ;
END DESIGN
