# Clock-domain crossings and their schemes
