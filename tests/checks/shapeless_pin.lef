PIN a
 DIRECTION INPUT ;
 USE SIGNAL ;
 PORT
 END
END a
